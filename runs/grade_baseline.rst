1.0 GHz baseline
================

Release 1.1's routed database (functional ECO 1 on release 1.0, final DEF sha256 4716b2b7eb0f...) timed against the
1.0 GHz grade's constraints with no change to the layout. ``make grade-baseline`` runs it:

1. sign-off's timing checks on that DEF with the grade's configuration, ``signoff run
   signoff/rosetown_ecr_1ghz.toml -D layout=eco1 --only timing``, which extracts the layout itself at each corner;
2. six sessions of ``grade/baseline_timing.tcl`` (SS, TT and FF, func and shift), each reading the grade's
   constraints and the SPEF that run wrote for its corner, listing every failing setup endpoint with its worst
   path's startpoint, number of logic cells and largest fan-out;
3. ``grade/classify_paths.py``, which groups the failing endpoints into path classes by unit and kind, and fails on a
   line that it can't parse (seen failing on a two-field line).

The figures below were first taken step by step on the checkout of 5d10ef7, and ``make grade-baseline`` on the
checkout of b81422d gave the same figures (sign-off's verdict for this layout at 1.0 GHz is SIGNOFF FAIL on
``slack``, as it must be).

Slack by mode and corner
------------------------

Sign-off's ``slack`` check (setup at every corner, as the check reports it; TNS where it fails):

===== ====== ============================================== ============ ==========================
Mode  Corner Setup WNS                                      Hold WNS     Output setup (port paths)
===== ====== ============================================== ============ ==========================
func  SS     -123.2 ps, 2,370 of 33,383 endpoints, TNS      +29.3 ps     +16.9 ps
             -79.77 ns
func  TT     +128.2 ps                                      +14.1 ps     +179.3 ps
func  FF     +246.6 ps                                      +8.4 ps      +267.2 ps
shift SS     +142.0 ps                                      +29.3 ps     +142.0 ps
shift TT     +259.9 ps                                      +14.1 ps     +259.9 ps
shift FF     +325.2 ps                                      +8.4 ps      +325.2 ps
===== ====== ============================================== ============ ==========================

Only func at SS fails. Hold, recovery, pulse width and the macros' minimum period pass everywhere, as at 850 MHz. The
shift figures are those of release 1.1, whose worst shift path is the 3 ns bound from ``rst_core_n`` to ``reg_ack``.
The worst output path at SS func is the core reset's, from ``rst_core_n`` to ``m_axis_tlast`` within one core
period, at +16.9 ps.

The project's own session on the same SPEF reads setup WNS -130.2 ps, TNS -100.98 ns and 2,518 failing endpoints at
SS func. Its worst path, from ``g_bank[3]``'s even heap macro to ``buffer_hit[0]``, is not among the paths that
sign-off's report lists, and the 7 ps between the two figures was not traced. The classes below are the session's.

Path classes at SS, func
------------------------

From ``build/grade/baseline/classes.txt``; a bank's even and odd heap macros are one class, and "cells" is the median
number of logic cells on the class's worst paths. Fan-out 32 counts the class's paths that pass a net of 32 or more
loads.

=============================================== ============================= ===== ======== ========== ===== =======
Unit                                            Kind                          Ends  WNS ps   TNS ps     Cells Fan-out
                                                                                                              32
=============================================== ============================= ===== ======== ========== ===== =======
bank: heap macro to sift engine                 macro to register             825   -130.2   -28,793.7  18    149
bank: queue to sift engine                      register to register          808   -124.3   -28,140.2  23    592
bank: queue to heap macro                       register to macro address     98    -123.9   -8,657.6   25    25
bank: sift engine to queue                      register to register          28    -121.0   -1,775.7   27    0
bank: sift engine to heap macro                 register to macro address     26    -114.5   -2,278.9   22    0
bank: queue                                     register to register          39    -114.3   -2,419.0   27    25
bank: sift engine                               register to register          561   -113.5   -23,105.5  20    84
bank: heap macro to heap macro                  macro to macro address        18    -111.4   -1,270.6   22    0
bank: heap macro to queue                       macro to register             13    -108.2   -860.8     22    0
inversion                                       register to register          54    -77.8    -2,156.8   25    10
ingress                                         register to register          4     -77.8    -156.1     20    0
inversion                                       register to clock-gate        33    -72.7    -1,101.7   20    0
                                                enable
inversion                                       register to macro data        4     -70.5    -217.7     17    0
inversion                                       macro to register             7     -15.6    -43.8      24    0
=============================================== ============================= ===== ======== ========== ===== =======

No port path, reset fan-out, crossbar, streamer or register-port path fails. 2,416 of the 2,518 failing endpoints
lie inside the eight heap banks. The classes share one shape: 17 to 27 logic cells between registers and macros of
one unit, about 35 ps a cell on the worst paths, mostly LVT and RVT.
The layout has 1,582 SLVT cells, 2.4% of its logic cells against the specification's cap of 32%, because synthesis
and every repair of release 1.0 aimed at 1,176 ps.

Worst paths
-----------

Sign-off's worst path (``build/signoff/grade_baseline/timing/func/SS/setup.rpt``), shortened: a queue row register
to the even heap macro's address, 29 cells, 996 ps from the launching clock pin to the pin::

  0.3287 ^ g_bank[4].u_bank.u_queue.read_row[1]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_L)
  0.3878 v g_bank[4].u_bank.u_queue.read_row[1]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
  0.4097 ^ g_bank[4].u_bank._3531_/Y (INVx3_ASAP7_75t_L)
  ...
  0.9164 ^ g_bank[4].u_bank._4035_/CON (FAx1_ASAP7_75t_L)
  ...
  1.3169 v g_bank[4].u_bank.u_even._044_/Y (AO221x2_ASAP7_75t_SL)
  1.3247 v g_bank[4].u_bank.u_even.u_macro/addr_in[4] (fakeram7_128x64)
  1.2541 ^ g_bank[4].u_bank.u_even.u_macro/clk, less 35 ps uncertainty, plus 32.4 ps pessimism removed,
           less 50 ps setup: required 1.2015
  -0.1232 slack (VIOLATED)

The project's session's worst path (``build/grade/baseline/func_SS.tsv.paths``): the even heap macro's read, 240 ps
with its derate, then 24 cells and 864 ps into the sift engine's ``buffer_hit[0]``, -130.2 ps.

The plan's one-cycle paths (section "1.0 GHz grade"), worst path of each at SS func from the same session with
``BASE_NAMED=1``:

================================================= ======== ============ =====
Path                                              Slack ps Data path ps Cells
================================================= ======== ============ =====
sift-down level step (heap macro read onward)     -130.2   864.0        24
queue read into the heap macro address            -123.9   937.5        29
inversion offset pass                             -77.8    914.3        18
into the crossbar                                 +300.8   475.3        7
out of the crossbar                               +7.4     810.7        19
queue room to the ingress                         +612.1   137.3        3
room to the ready register                        +635.1   109.0        3
ready register to ``s_axis_tready``               +273.4   161.5        5
================================================= ======== ============ =====

What this says has to change
----------------------------

Every failing class is logic depth inside one unit at SS, with the cells that a 1,176 ps target chose. Nothing fails
at a port, on a reset or on an enable fan-out, no macro pair is too far apart for the cycle (the wires of the worst
paths are short, each bank's two macros facing each other across its sift logic), and hold is met with the same
margins as at 850 MHz. The cure is the logic on those paths: a netlist synthesized for 1.0 ns and repaired at that
period, with the SLVT cells that the 32% cap leaves room for. The plan's section "1.0 GHz grade" takes it from there.
