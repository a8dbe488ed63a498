#!/bin/bash
# Equivalence of the global placement netlist (scan outputs removed) with the RTL
set -euo pipefail

out=$(realpath "$1")
lib=$(realpath "$2")
threads=$3
shift 3

# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real output
# folder with everything one folder below
rm -rf "$out/equiv"
mkdir -p "$out/equiv"
cp "$out/equiv_netlist.v" "$out/equiv/net.v"
test -f "$out/stages/ladder.txt"

libraries=()
liberty=""
for vt in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libraries+=("$lib/asap7sc7p5t_${group}_${vt}_SS.lib")
    done
done
for macro in fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64; do
    if [ -f "$lib/$macro.lib" ]; then
        libraries+=("$lib/$macro.lib")
    fi
done
for file in "${libraries[@]}"; do
    liberty="$liberty${liberty:+, }'$file'"
done

# The RTL ties scan_out low and the chains drive it, so it is compared in neither design
gatesyn ref --top rosetown_ecr $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$out/equiv/findings.txt" -o "$out/equiv/ref.v" "$@"

# The RTL holds x in places (findings 'x'), so the job takes x in the reference as don't-care
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" "$(dirname "$0")/equiv_job.yaml" > "$out/equiv/job.yaml"

cd "$out"
status=0
eqcheck --config equiv/job.yaml || status=$?
case $status in
    0) echo "equivalence: proved" ;;
    1) echo "equivalence: FAIL, not equivalent" ;;
    2) echo "equivalence: FAIL, no answer within the budget" ;;
    *) echo "equivalence: FAIL, eqcheck exit $status (refused or could not run)" ;;
esac
exit $status
