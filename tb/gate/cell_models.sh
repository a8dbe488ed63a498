#!/bin/sh
# Cell models for a gate-level run of one netlist
set -eu

kit=$1
out=$2
netlist=$3
list=$4

# The kit models only the RVT cells, and the LVT and SLVT ones share their function, so each file is copied
# once a flavour under the other suffix.
mkdir -p "$out"
: > "$list.tmp"
for file in "$kit"/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$kit"/stdcell/empty.v; do
    [ -f "$file" ] || { echo "missing kit model $file"; exit 1; }
    for flavour in R L SL; do
        copy="$out/$(basename "$file" .v)_$flavour.v"
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
        echo "$copy" >> "$list.tmp"
    done
done
modelled=$(grep -ho '^module [A-Za-z0-9_]*' $(cat "$list.tmp") | sort -u)

# Our own models and the SRAMs, for cells the kit leaves out
for file in sim/cells/*.sv sim/*.sv; do
    module=$(grep -o '^module [A-Za-z0-9_]*' "$file" | head -1)
    if ! printf '%s\n' "$modelled" | grep -qx "$module"; then
        echo "$file" >> "$list.tmp"
        modelled=$(printf '%s\n%s\n' "$modelled" "$module")
    fi
done

# Every cell of the netlist needs a model
used=$(grep -oE '^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(' "$netlist" |
    awk '{print $1}' | grep -vx 'module' | sort -u)
missing=$(printf '%s\n' "$used" | while read -r cell; do
    printf '%s\n' "$modelled" | grep -qx "module $cell" || echo "$cell"
done)
if [ -n "$missing" ]; then
    echo "no simulation model for:" $missing
    exit 1
fi
echo "$(printf '%s\n' "$used" | wc -l) cell types in $netlist, each with a model"
mv "$list.tmp" "$list"
