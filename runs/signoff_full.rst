Full sign-off run
=================

``make signoff`` rebuilds what has changed of the layout, runs ``signoff run signoff/rosetown_ecr.toml`` with every
check in both modes at SS, TT and FF, and then the project's own checks on the final netlist and database. Each sign-off
run below was made with ``-j 8 --record`` on a layout built on eight threads. The machine's sign-off is version 1.6d.

Final run: layout of 51b64a9
----------------------------

The layout with the slot memory turned along the north edge and M4 stubs at its pins (run record "Outline at
52%"), built on eight threads from 51b64a9 (final DEF sha256 693b380577d5...), ran ``make signoff
SIGNOFF_ARGS=--record`` with eight jobs. The sign-off command took 41 minutes, with one extra DRC draw sharing the machine. The verdict is
SIGNOFF OPEN: 27 checks pass, six have nothing to judge, and the mutant score is open. Notes are left out below
but for the DRC, LVS and RTL ones::

    signoff 1.6d: rosetown_ecr (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 57 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  crossings    8 of 8 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  lvs          7 of 7 items passed, 532 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device w...
    PASS  electrical   13 of 13 items passed, 648 s
    PASS  parasitics   3 of 3 items passed, 649 s
    PASS  slack        42 of 42 items passed, 656 s
    PASS  corners      17 of 17 items passed, 660 s
    PASS  bench        16 of 16 items passed, 730 s
    PASS  coverage     3 of 3 items passed, 761 s
    PASS  macros       15 of 15 items passed, 777 s
    PASS  power        4 of 4 items passed, 1500 s
    PASS  rtl          7 of 7 items passed, 1536 s
            note: not a full proof: 53 of 49370 compare points rest on 20000 random cycles (u_inversion.g_out[0]....
    PASS  routing      6 of 6 items passed, 1588 s
    PASS  exceptions   3 of 3 items passed, 1776 s
    PASS  constrained  19 of 19 items passed, 1777 s
    PASS  clocks       16 of 16 items passed, 1777 s
    PASS  sdc          21 of 21 items passed, 1778 s
    PASS  gatesim      24 of 24 items passed, 1958 s
    PASS  ir           2 of 2 items passed, 2038 s
    PASS  drc          3 of 3 items passed, 2204 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
            note: 73753 markers lie in 19 rules that stock blocks break too, and are not judged
    OPEN  mutants      1 of 2 items passed, 2424 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/roseto...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rosetown_ecr (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuil...
    

``runs/signoff.csv`` is generated: the sign-off command wrote it in this run, so the record check compared nothing.

================================ ==============================================================================
Figure                           Value
================================ ==============================================================================
outline                          die 263.142 x 165.240 um (43,482 um2, goal at most 43,800), core 260.982 x
                                 163.080 um (42,561 um2)
setup WNS, func                  +52.8 ps (SS), +267.9 ps (TT), +343.0 ps (FF); worst path
                                 ``g_bank[4].u_bank.u_queue.read_row[1]`` to ``g_bank[4].u_bank.u_even.u_macro/addr_in[4]``
setup WNS, shift                 +5,393.8 ps (SS), +5,572.0 ps (TT), +5,673.5 ps (FF)
hold WNS, both modes             +29.3 ps (SS), +14.5 ps (TT), +8.7 ps (FF), ``reg_wdata[25]`` to
                                 ``u_reg_port.xfer_wdata[25]`` at FF; every TNS is 0
clocks                           clk_core latency 298.1 ps at SS (sign-off's figure), skew 58.8 ps; port registers
                                 within 19.9 ps of the mean (limit 58.8 ps); clock slew 30.8 ps
wire                             562,638 um on M2 to M7, 779,678 vias, 0 router violations, 0 opens, 0 shorts
DRC                              0 judged markers in 92 of 459 windows; 73,753 markers in the 19 rules that stock
                                 blocks break too, not judged
IR drop                          0.72% on VSS (5.03 mV), 0.64% on VDD (4.46 mV), limit 2%
power (TT, workload)             78.52 mW, of which 62.60 mW in the macros (38.11 mW of their Liberty power and
                                 24.5 mW of the stated macro powers, added to each), leakage 2.75 mW, clock 5.00 mW
cells                            56,682 synthesized, 67,217 placed, 11,156.7 um2 of logic cells
coverage and mutants             99.81% of lines, 99.26% of branches; mutants 83.3% (25 of 30, bar 85%), control
                                 75% (15 of 20, bar 70%)
batch_cycles                     9,222 (limit 10,000), bench ``test=workload``
================================ ==============================================================================

The IR drop was computed with the macros' Liberty power plus the stated figure, the larger of the two readings of
the macro power.

The own checks that ran after it in the same make call all passed, and each failing case failed as it should:

================================ ==============================================================================
Own check                        Result on the final layout
================================ ==============================================================================
approved list                    final DEF and netlist, every instance listed
floorplan                        core ratio 1.600, starting utilization 52.3% in the floorplan (54.8% final),
                                 macros fixed with pins on tracks, slot memory along the north edge with its pins
                                 south, 390 north and 97 west pins in order, 8 chains, layers
SLVT share                       2.4% (1,582 of 67,217), limit 32%
hold buffers                     3.42% of logic cell area (4,737 buffers, 381.3 of 11,156.7 um2), limit 10%
clock tree                       clk_core mean late latency 321.7 ps at SS, skew 62.3 ps (SS), 43.2 ps (FF);
                                 clk_reg 75.4 ps, skew 1.6 ps; 542 and 77 port registers within their limits;
                                 21 of 21 macro clock pins no later than their branch's mean, least margin 5.0 ps
scan shift                       all 8 chains return the pattern after 2,254 to 2,260 cycles (80 on clk_reg)
four-state reset                 no unknown control output after reset
================================ ==============================================================================

SRAM clocks
~~~~~~~~~~~

The plan asked for the SRAM clock pins about 50 ps ahead of the registers that drive them, so that their input
hold would be met by the clock and not by hold buffers. The tree stage hangs each macro on its clock gate's output,
that output's first buffers or a tree net within reach, whichever clocks it no later than its branch's mean with the
best of setup and hold. The gate's output is the earliest point of a gated branch, so an earlier clock would need a
second clock gate, which the synthesized netlist does not have. In the final layout, 55 of the 4,737 hold buffers
lie in chains that end at a macro input, 52 of them at the bank macros and 3 at the token tables. At the tree stage
the bank macros' pins had the design's smallest setup slack (-10.9 ps to +36.7 ps before repair), and the worst
path of the final layout still ends at a bank macro's address pin, so a bank clock 50 ps earlier would cost that much
setup on the paths into the macros. The hold buffers at the macro inputs are therefore kept.

DRC draws
~~~~~~~~~

Each draw ran ``signoff run signoff/rosetown_ecr.toml --only drc --seed N`` with its own ``--out`` on the final GDS:

========== ============================ =====================================
Draw       Windows                      Result
========== ============================ =====================================
default    92 of 459 (full run)         0 judged markers, 73,753 stock
seed 2     92 of 459                    0 judged markers, 73,144 stock
seed 3     92 of 459                    0 judged markers, 73,785 stock
========== ============================ =====================================

The reports do not say which windows a draw took, so the draws may overlap and their share of the die is not known.
Four draws on the interim layout of 9d2b576 (seeds 2 to 5) and two on that of 003e282 (seeds 2 and 3) also gave 0
judged markers.

Runs of the upright layout before 689b13e
-----------------------------------------

Layout of 5f2d298 (final DEF sha256 57dc0817e185...), SIGNOFF FAIL with 25 checks passed::

    FAIL  sdc          20 of 21 items passed, 2109 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
            (the SDC has [0, 0] ns against the mean clock arrival at SS)
    FAIL  drc          3 of 4 items passed, 2475 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular
            to the M1 length' at (193.51, 118.94) in rosetown_ecr; stock blocks have none
            note: the deck ran on 101 of the die's 504 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 2708 s
    figures: ... setup_slack_ns=0.044956 hold_slack_ns=0.006316 ...

The scan inputs had been given a zero input delay in functional mode so that the constrained check finds every input
constrained, but the specification budgets scan ports in shift mode only, so the sdc check found no budget to hold
that delay to.

The DRC marker lay on an ``XNOR2x2`` in bank 3. The router had joined two VIA12 cuts on one of the cell's M1 pins with
an M1 patch, 18 nm wide and 54 nm long, which together with the pin's own M1 made the metal around the cell's V0 cut
5 nm wider than the cut on one side. The detailed route was allowed to use M1 (``-bottom_routing_layer M1``) and
the layout held 28,694 M1 segments. The router does not model V0, so it can't see this rule. The fix routes no signal
wire on M1: the detailed route and the ECO's reroutes now take M2 as the lowest layer, and reach the M1 pins by vias
only. The rebuilt layout has no M1 wire and still routes with no violation.

Layout of e7d5eb6 (final DEF sha256 ade1615c1b9e...), SIGNOFF FAIL with 26 checks passed. The scan inputs had been
given shift mode's 4 ns in functional mode too, with a matching port entry::

    FAIL  slack        39 of 42 items passed, 906 s
            fail setup/func/SS: -3.1147 ns (at least 0), scan_in[6] to
            g_bank[7].u_bank.u_queue.g_row[6].g_column[0].entry[7]$_DFF_P_/SI; 7 of 33385 endpoints miss, by 21.62 ns in all
            fail setup/func/TT: -3.0243 ns ...
            fail setup/func/FF: -2.9807 ns ...
    PASS  sdc          21 of 21 items passed, 2166 s
    PASS  drc          3 of 3 items passed, 2701 s

Timing sees each chain's path from its ``scan_in`` into its first flop's SI pin in functional mode, although SE at 0
leaves it unused, and 4 ns does not fit the 1.176 ns period. Every other check passed or was open as before (the
mutants), the DRC among them, and so did every own check.

Layout of 702e64d (final DEF sha256 432ffeb90ec2...), SIGNOFF FAIL with 26 checks passed. The scan inputs had a zero
delay again, and the configuration a zero budget for them in ``func``::

    FAIL  sdc          20 of 21 items passed, 2310 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 0] ns against the mean clock
            arrival at SS (max above 0)
    PASS  slack        42 of 42 items passed, 894 s
    PASS  drc          3 of 3 items passed, 2388 s

A port budget must allow a delay above zero, and any delay above the 0.89 ns that the path into the first SI pin
leaves at SS fails the period. A budget in between would be a figure that the specification does not give, for a
path that carries nothing in functional mode: with ``scan_en`` at 0 every scan flop takes D. The scan inputs keep their zero delay, so that every input is constrained, and a false path from them
follows it, with that reason in the constraints. Its proof is sign-off's equivalence check, which finds every
register's next state in the final netlist equal to the synthesized netlist's with ``scan_en`` and ``scan_mode`` at
0, and the synthesized netlist has no scan. An early run on a scratch copy passed sdc, constrained and exceptions
with this, while the false path without the zero delay failed constrained (8 inputs with no input delay).

Run of the upright layout, 689b13e
----------------------------------

The run was started on ee4bba4. While it ran, 689b13e added to the functional branch of the scan constraints a
Tcl list that the flow's constraint check reads (``false_path_inputs``), which changes no timing. The layout rebuilt
from 689b13e in CI's clean clone has the same final DEF as the one signed off (sha256 3381832df28a...), and the run's
synthesized netlist, top constraints, RTL and bench files equal the committed ones by sha256. The verdict is
SIGNOFF OPEN: 27 checks pass, six have nothing to judge, and the mutant score is open::

    signoff 1.6d: rosetown_ecr (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 60 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  crossings    8 of 8 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 358 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  bench        16 of 16 items passed, 378 s
    PASS  lvs          7 of 7 items passed, 552 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
            was extracted
    PASS  coverage     3 of 3 items passed, 870 s
    PASS  electrical   13 of 13 items passed, 1040 s
    PASS  parasitics   3 of 3 items passed, 1044 s
    PASS  slack        42 of 42 items passed, 1053 s
            note: paths that touch fakeram7_128x64, fakeram7_2048x39, fakeram_256x64 are estimates: the timing
            views are typical only
    PASS  corners      17 of 17 items passed, 1055 s
    PASS  macros       15 of 15 items passed, 1142 s
    PASS  routing      6 of 6 items passed, 1221 s
    PASS  rtl          7 of 7 items passed, 1324 s
            note: not a full proof: 53 of 49370 compare points rest on 20000 random cycles
            (u_inversion.g_out[0].entry[32], ...)
    PASS  power        4 of 4 items passed, 1434 s
    PASS  ir           2 of 2 items passed, 1867 s
    PASS  exceptions   3 of 3 items passed, 2303 s
    PASS  clocks       16 of 16 items passed, 2305 s
    PASS  constrained  19 of 19 items passed, 2305 s
    PASS  sdc          21 of 21 items passed, 2306 s
    PASS  gatesim      24 of 24 items passed, 2331 s
    PASS  drc          3 of 3 items passed, 2437 s
            note: the deck ran on 101 of the die's 504 windows; --seed draws others
            note: 73514 markers lie in 19 rules that stock blocks break too, and are not judged
    OPEN  mutants      1 of 2 items passed, 2682 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rosetown_ecr (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``runs/signoff.csv`` is generated: the sign-off command wrote it in this run (``make signoff
SIGNOFF_ARGS=--record``), so the record check compared nothing. Later runs without ``--record`` hold their main
figures to it within 2%. The whole run took
45 minutes on eight jobs.

Slack
~~~~~

Worst slack by mode and corner (``slack`` items; every TNS is 0, since no endpoint misses):

===== ====== ========== =========================================================================================
Mode  Corner Setup WNS  Hold WNS and its path
===== ====== ========== =========================================================================================
func  SS     +66.5 ps   +30.1 ps, ``s_axis_tdata[245]`` to ``u_ingress.in_data_q[245]``
func  TT     +302.8 ps  +16.1 ps, ``s_axis_tdata[227]`` to ``u_ingress.in_data_q[227]``
func  FF     +379.8 ps  +9.4 ps, ``s_axis_tdata[227]`` to ``u_ingress.in_data_q[227]``
shift SS     +5,509.8   +30.1 ps, as in func
             ps
shift TT     +5,672.5   +16.1 ps, as in func
             ps
shift FF     +5,747.7   +9.4 ps, as in func
             ps
===== ====== ========== =========================================================================================

The worst setup path at SS runs from a queue entry of bank 7
(``g_bank[7].u_bank.u_queue.g_row[0].g_column[3].entry[26]``) to address bit 4 of its even macro, which rests on
the macro's typical-only view. Output setup is at least +208.3 ps (``rst_core_n`` to ``m_axis_tlast`` at SS) and
output hold at least +61.7 ps (FF). The worst hold paths are the stream inputs' 530 ps budget into their input
registers.

Layout and clocks
~~~~~~~~~~~~~~~~~

======================= =====================================================================================
Figure                  Value
======================= =====================================================================================
die                     270.864 x 170.100 um, 46,074 um2
core (sign-off)         247.752 x 167.940 um, 41,607 um2: the extent of the rows, which stop at the slot
                        memory's column; the floorplan's core is 268.704 x 167.940 um (45,126 um2), so sign-off's
                        utilization (56.1%) is not the floorplan's
placed cells            67,308, 11,172 um2 of cells and 11,974 um2 of macros
synthesized cells       56,682 (56,598 without buffers and ties), 15,893 registers
wire                    546,871 um on M2 to M7 (none on M1, M8 or M9), 772,117 vias, 0 router violations
DRC                     0 judged markers in 101 of 504 windows; 73,514 markers in the 19 rules that stock blocks
                        break too, not judged
clock latency           clk_core 258.8 ps mean arrival at SS (194.5 TT, 159.0 FF); clk_reg 98.3 ps at SS
clock skew              50.5 ps (sign-off's figure); port registers within 19.7 ps of the mean (limit 58.8 ps
                        on clk_core); clock slew 31.7 ps (limit 60)
power (TT, workload)    78.23 mW: macros 62.61 (the stated estimates), internal 44.60, switching 6.37,
                        leakage 2.77, clock 4.66
IR drop                 0.74% on VSS (5.2 mV), 0.69% on VDD (4.8 mV), limit 2%, static with ideal supplies at
                        the M9 pins
coverage                99.81% of lines (1,047 of 1,049), 99.26% of branches (402 of 405)
mutants                 whole design 83.3% (25 of 30, bar 85%), control 75% (15 of 20, bar 70%)
batch_cycles            9,222 (limit 10,000), bench ``test=workload``
======================= =====================================================================================

The uncovered lines are rtl/inversion.sv lines 313 and 314, and the uncovered branches those lines' case, the else
of rtl/reg_port.sv line 66 and a condition of rtl/reset_sync.sv line 23. No coverage exclusion is listed.

Own checks in the same make call
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran every own check after the sign-off command, and all passed::

    PASS build/rosetown_ecr/final.def: 194681 instances, all on the approved list
    PASS build/rosetown_ecr/final.v: 194681 instances, all on the approved list
    PASS core 268.704 x 167.940 um, ratio 1.600 against 1.60, north edge the long one
    PASS utilization 51.7% (cells and taps 11354.0 um2, macros 11974.4 um2), started at 52%
    PASS 390 pins on the north edge in order
    PASS 97 pins on the west edge in order
    PASS 15889 of 15889 scan flops on a chain
    PASS signal layers M2-M7 stay at or below M7
    PASS SLVT share 3.6% (2435 of 67308 logic cells, fillers, decaps and taps left out), limit 32%
    PASS hold buffers 3.89% of the logic cell area (5376 buffers, 434.19 of 11172.09 um2), limit 10%
    PASS clk_core skew at SS 53.2 ps late, 45.9 ps early over 15811 registers, limit 100 ps
    PASS clk_core skew at FF 29.0 ps late, 23.6 ps early over 15811 registers, limit 100 ps
    PASS clk_reg skew at SS 3.5 ps late, 2.6 ps early over 82 registers, limit 100 ps
    PASS clk_core port registers: 542 of 542 within 58.8 ps of the mean latency, worst -19.3 ps at SS, -15.3 ps at FF
    PASS clk_reg port registers: 77 of 77 within 250.0 ps of the mean latency, worst -2.4 ps at SS, -1.1 ps at FF
    PASS 21 of 21 macro clock pins arrive no later than their branch's mean, least margin 5.2 ps
    SCAN SHIFT PASS
    XPROP PASS

The floorplan check's other lines (macro places, keep-outs, edges, chains) all passed as well. Hold buffers by
stage: 2,609 from the tree stage, 1,650 from global routing and 1,117 from the ECO. The clock tree report gives the
insertion delay over every register clock pin (late, mean and range):

======== ====== ===================== =====================
Clock    Corner Late latency (mean)   Late min to max
======== ====== ===================== =====================
clk_core SS     280.6 ps              252.7 to 305.9 ps
clk_core FF     170.7 ps              154.3 to 183.3 ps
clk_reg  SS     105.3 ps              102.9 to 106.3 ps
clk_reg  FF     64.0 ps               62.9 to 64.9 ps
======== ====== ===================== =====================

Sign-off's clock figures are read at one level of the tree, with its own derates, so its 258.8 ps and 50.5 ps are
not the same figures as these.

Not checked
~~~~~~~~~~~

* DRC ran on 101 of the die's 504 windows, drawn by the default seed. A second draw on the same layout
  (``signoff run signoff/rosetown_ecr.toml --only drc --seed 2``, 26 minutes on four jobs) also passed, 3 of 3, with
  74,207 markers in the 20 rules that stock blocks break too. The two draws may overlap, and the rest of the die
  has not been checked by the deck.
* The kit has no antenna rules and no LVS deck, so sign-off judged no antenna, and its LVS traced metal only.
* The macros have no layout and typical-only timing views; their timing, power and IR drop are estimates.
* Power is read at TT from an activity run without cell delays, so glitch power is left out.
