CI flow
=======

``make ci-flow`` runs what CI runs on every landing, on eight threads: the restricted views, synthesis, the
floorplan with the power grid and scan swap, stitching, global placement, the approved-list check of every
netlist and layout, the constraint check of both modes, equivalence of the global placement netlist with the
RTL, the early sign-off run on its DEF and the floorplan check, and the failing cases of the approved-list,
constraint, supply and floorplan checks. We timed it from a clean clone of the main branch::

    git clone /work/main /var/cache/rosetown/build/ciclone
    cd /var/cache/rosetown/build/ciclone
    make ci-flow

The sign-off configuration and ``design.json`` were not yet committed, so both were copied into the clone by
hand. Without them the early run has no input, and ``make ci-flow`` stops there.

=================================== ============
Step                                Wall time
=================================== ============
restricted views                    22 s
synthesis and cell count            10 s
floorplan, grid, scan swap          2 s
stitching                           3 s
global placement and its checks     12 s
constraint checks and failing cases 2 s
equivalence                         20 s
early sign-off                      2 min 34 s
floorplan check and failing case    2 s
total                               3 min 48 s
=================================== ============

The target is 20 minutes, and the early run is most of it. Its report reads::

    PASS  placement    2 of 2 items passed, 10 s
    PASS  constrained  19 of 19 items passed, 163 s
    PASS  exceptions   3 of 3 items passed, 164 s
    PASS  sdc          21 of 21 items passed, 164 s
    SIGNOFF PARTIAL rosetown_ecr (not signed off): 4 passed; not applicable: lock

In the clone the lock is not applicable, since the locked limits lie outside the repository. The equivalence
proof ends with ``Verdict: EQUIVALENT (exit 0)`` in mode replace with ``scan_en`` and ``scan_mode`` held at 0.
Glitches and crossings are not checked there, because both clocks are named with ``control_rule: off``.

The supply check found a real fault before it landed. The scan swap rebuilt 17,541 flops after the grid's
global connection, so their 35,082 supply pins were on no net. The flow now runs ``global_connect`` after the
swap, and the check stops the floorplan, global placement and detailed placement stages if any supply pin
is unconnected.

=============================== ========================= =========================
Check                           before                    after
=============================== ========================= =========================
unconnected supply pins         35,082 (not checked)      0, and a stage fails on 1
unmatched constraint            not checked               fails the stage (case seen)
untimed endpoint or clock pin   not checked               fails the stage (case seen)
overlapping or outside macro    not checked               fails the floorplan check
=============================== ========================= =========================

Each failing case was seen to fail: ``tests/cases/loose_constraints.sdc`` gives an unmatched port
(STA-0366) and 298 untimed pins once ``clk_reg`` is deleted, ``tests/cases/unconnected_supply.tcl`` one
unconnected VDD pin, and ``tests/cases/bad_floorplan.tcl`` twelve floorplan failures, among them the
overlapping token tables. The early run's own items were seen only passing here. Whether they would catch the
same faults was not tried.

Stages now redo only when the contents of their inputs change. On a new clone with the build folder copied
in, ``make place`` rewrote nothing in one second. After ``touch`` of the RTL and the grid script it again
rewrote nothing, and a changed timing script redid only the two timing reports.
