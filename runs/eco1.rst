Functional ECO 1
================

Functional ECO 1 stops ``reg_ack`` from confirming an access that a core reset undid (Rosetown-ECR plan, section
Functional ECO 1). It was made on the routed database of release 1.0, ``build/rosetown_ecr/final.odb`` as ``make
gds`` builds it (final DEF sha256 693b380577d5...). The released RTL, bench, constraints, flow scripts and sign-off
configuration are unchanged. The RTL, constraint and bench changes are the patches in ``eco/``, which ``make
eco1-src`` applies to a copy in ``build/eco1/src``, and ``eco/eco1_layout.tcl`` is the ECO itself.

Bench first
-----------

The bench patch adds a sweep to ``test=reset_min``: a write to CAPACITY with a minimum-length core reset (4.704 ns)
starting in each ``clk_core`` cycle from the one in which ``reg_req`` rises to a few cycles past ``reg_ack``, each
followed by a read-back, and the same for a read of EXPERT_BASE. An acknowledged write must hold its value, and each
request must get exactly one ``reg_ack``. ``make eco1-bench-fails`` runs the patched bench on release 1.0's RTL, where
it must fail:

::

  ERROR 54673000 ps: CAPACITY write of 15 acknowledged 12733 ps after a core reset starting in cycle 14 (16767 ps after the request) reads back 63, expected 15
  ERROR 55993000 ps: CAPACITY write of 23 acknowledged 3853 ps after a core reset starting in cycle 22 (25647 ps after the request) reads back 63, expected 23
  ERROR 55033000 ps: reg_ack rose during core reset
  core reset sweep failed in cycles, writes: 14 15 16 17 18 19 20 21 22, reads: 8 9 10 11 12 13 14 15 16 17 18

On 1.0 the other eleven runs pass and ``test=reset_min`` fails with 39 errors. On the patched RTL all twelve runs
pass, and every write caught by a reset is acknowledged 26 to 39 ns after the reset began and reads back its value.
The bench keeps its twelve runs, and their simulation time rose by about 1.5 s.

First ECO: equivalence fails
----------------------------

The first version of the script added the eleven cells that the plan then listed. It placed and routed them cleanly,
but the project's equivalence check of the ECO's netlist with the patched RTL failed, first on ``reg_ack`` (the
tool's own lines are in ``tools/log_excerpts.rst``)::

  equivalence: FAIL, not equivalent

and sign-off's ``equiv`` named the register::

  FAIL  equiv        5 of 6 items passed
        fail registers: 1 of 15907 registers' next states differ from the synthesised netlist: u_reg_port.xfer_req

Synthesis of 1.0 clears ``xfer_req`` from the acknowledge synchronizer's QN in its own gate (``u_reg_port._212_``),
not from ``done``, so holding back ``done`` left ``xfer_req`` falling on a stale acknowledge while the port stayed in
its request state. With that netlist a core reset in the request phase would have hung the port. The fix is a
twelfth cell, a ``NAND2x1`` that gives that gate the held-back acknowledge inverted, and the plan's counts and the
goals went from 16 to 17 cells and from 28 to 30 nets before the next run.

Own checks: two flops without scan
----------------------------------

The second version passed equivalence and sign-off's logic, timing, layout and deck checks. The project's own checks
on its netlist then failed twice on the same two flops, which the plan had left as plain flops outside the chains::

  FAIL no flop without scan but the reset synchronizers', found {u_reg_port.core_seen_q$_DFF_P_} {u_reg_port.ack_prev_q$_DFF_P_}
  FAIL outside the chains: 2 DFFHQNx1_ASAP7_75t_R, first \u_reg_port.ack_prev_q$_DFF_P_

The first is the floorplan and scan check, the second the scan shift simulation's chain trace. The plan's rule is
that only the reset synchronizers' flops have no scan, and it holds for the ECO too. The two flops became
``SDFHx1`` scan flops at the end of chain 7, between its last flop (``u_reg_port.xfer_wdata[31]``) and its
``scan_out`` gate, which costs one rewired link and two more loads on the chain's scan enable. The plan's net count
and the goal went from 30 to 32 for those two nets.

The ECO
-------

``make eco1`` reads the released database, finds the released cells and nets of the change by their pins, adds the
twelve cells next to their loads, removes the two-input NOR that drove ``reg_ack`` and connects the new one in its
place, and links the two new scan flops into the end of chain 7. It takes out the 388 fill cells of a 12 by 8 um window at the port, locks every released cell, and legalizes
the new ones into free sites (no released cell moved). The 25 nets that gained or lost a pin lose their wires and are
routed again by incremental global and detailed routing.
The first pass left 3 M2 spacing violations and the second none. Fill closes the rows again. The repair step, with
every released cell held at its size, found nothing to buffer: hold at FF in the router's own timing went from
+8.9 ps to +8.3 ps. The whole script takes about 20 s on eight threads.

Release 1.0 has no spare cells, so the change could not be made in metal alone, and every layer from the cells up
changes in the window.

The ECO's synthesis reference is the patched RTL synthesized by the release's script (56,716 cells against
56,682). The project's equivalence check (``make eco1-equiv``) proves the ECO's final netlist equal to the patched
RTL, with ``scan_en`` and ``scan_mode`` held at 0.

Sign-off of the ECO
-------------------

``signoff run signoff/rosetown_ecr_eco1.toml --record`` on the ECO's layout of this version gave SIGNOFF PASS: 29
checks passed, and antenna, rebuilt, levels, faults and record had nothing to judge (the record was written, the
first for this configuration). The frozen table passed: ports, pins, pin order, outline, placement and clock tree
are unchanged but for the removed NOR and the four new clock sinks that the configuration lists. The mutants of the
patched RTL drew another sample than release 1.0's and caught 26 of 30 (86.7%, bar 85%) and 15 of 20 of the control
draw. Every bench run passed on the synthesized and on the final netlist from four starts.

================== ====== ==========
Figure             ECO    Goal
================== ====== ==========
cells added        12     at most 17
cells removed      1      at most 1
cells moved        0      0
cells resized      0
nets rerouted      26     at most 32
================== ====== ==========

====== ====== ============= ============= ============= =========== =========== ===========
Design Mode   Setup SS      Setup TT      Setup FF      Hold SS     Hold TT     Hold FF
====== ====== ============= ============= ============= =========== =========== ===========
1.0    func   +52.8 ps      +267.9 ps     +343.0 ps     +29.3 ps    +14.5 ps    +8.7 ps
ECO    func   +52.8 ps      +263.6 ps     +329.4 ps     +29.3 ps    +14.1 ps    +8.4 ps
ECO    shift  +142.0 ps     +259.9 ps     +325.2 ps     +29.3 ps    +14.1 ps    +8.4 ps
====== ====== ============= ============= ============= =========== =========== ===========

The new worst path at TT and FF, and in shift at every corner, is the new bound from ``rst_core_n`` to ``reg_ack``
(3 ns with the output's 2.5 ns, so 0.5 ns inside): 358.0 ps at SS in shift, where ``scan_mode`` takes the pin
straight through the select. IR drop is 0.718% (VSS) and 0.637% (VDD), power 78.52 mW, DRC 0 in the deck's draw,
routing with no open or short, and LVS as metal tracing passes, as for 1.0.

The own checks on the ECO's netlist and database (``make eco1-checks``) pass, and each failing case fails: the
approved list, the floorplan and scan check (chain 7 with 82 flops, all 15,891 scan flops on a chain), SLVT share
2.4%, hold buffers, clock latency and skew, the scan shift simulation through all eight chains, and the four-state
reset run. The equivalence of the final netlist with the patched RTL is proved. ``make views`` builds the views of
the ECO's database, and ``make views-check`` reads them back with the same one miss as release 1.0's (the SS model's
hold at ``m_axis_tready``, 216.48 ps against 207.84 ps).

What was not run
----------------

The window closer than 3 ns to the edge at which ``reg_ack`` is sampled was not simulated with delays (design review
E1 and E2). The sign-off figures above are of the build in the project's checkout. The clean-clone run of the release is in run
record "Release 1.1".
