Placed timing
=============

Placed timing of the trial netlist at the slow corner, on estimated wires, after detailed placement. The
netlist comes from the committed RTL with the smaller inversion engine, and the layout now has the thin core
M8 straps and supply pins on every scan flop. Both modes meet setup and hold.

=============== ============ ============ ============ ============
Mode            setup WNS    setup TNS    hold WNS     hold TNS
=============== ============ ============ ============ ============
func, before    +30.3 ps     0            +7.5 ps      0
func, after     +39.5 ps     0            +9.1 ps      0
shift, before   +5204.5 ps   0            +3.3 ps      0
shift, after    +5465.4 ps   0            +3.3 ps      0
=============== ============ ============ ============ ============

The worst setup path in functional mode runs inside heap bank 7, from the queue's read row register to the
sift engine's write-buffer hit flag::

    Startpoint: g_bank[7].u_bank.u_queue.read_row[0]$_SDFFE_PP0P_
    Endpoint: g_bank[7].u_bank.u_engine.buffer_hit[0]$_SDFF_PP0_
    39.5   slack (MET)

The other banks end on the same flag with 49.6 to 69.9 ps, and the inversion engine's offset register has
49.2 ps. In shift mode the worst setup path is the chain end ``u_ingress.in_data_q[255]`` to ``scan_out[6]``.
The smallest hold slacks are ``s_axis_tdata[136]`` into the input register (9.1 ps, func) and ``scan_in[7]``
into the register port's first chain flop (3.3 ps, shift).

Cells of the trial netlist, from synthesis and after detailed placement (taps left out):

================== ========= ========= =======
Unit               synthesis placement flops
================== ========= ========= =======
each heap bank     5,067     5,038 to  1,365
                             5,072
inversion          6,174     6,213     1,446
ingress            2,786     2,779     1,230
streamer           2,185     2,182     582
crossbar           2,251     2,250     1,280
register file      765       764       200
register port      186       186       80
resets             6         8         4
top, ports, repair 1,064     5,414     0
total              55,953    60,297    15,742
================== ========= ========= =======

The core is 260.550 x 162.810 um (1.6:1), sized from the synthesized area at 51.8% with every flop counted at
its scan twin's size, and the check reads 52.9% after global placement. Wires are estimated, the clock is
ideal and the SRAM views are typical-only with doubled derates, so every figure here is an estimate. Hold at
the fast corner was not run.

Run on 790f66c
--------------

The root keys of the sift engine became a packed array (for sign-off's mutant prover) and nothing else in the RTL
changed, so synthesis gave the same 55,953 cells. Placement came out differently, and the functional mode now misses
by 4.7 ps on one path, well inside the 5% (59 ps) that the trial netlist allows:

=============== ============ ============ ============ ============
Mode            setup WNS    setup TNS    hold WNS     hold TNS
=============== ============ ============ ============ ============
func            -4.7 ps      -4.7 ps      +7.4 ps      0
shift           +5306.1 ps   0            +4.5 ps      0
=============== ============ ============ ============ ============

The path is the offset pass of the inversion engine, from a token-table macro's read data (the epoch bit) through
the count popcount and the running-offset adder into ``run_offset``::

    Startpoint: u_inversion.g_table[0].u_table.u_macro/rd_out[49] (fakeram_256x64), 239.8 ps with its derate
    ... 11 full adders of the popcount and the offset sum ...
    Endpoint: u_inversion.run_offset[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    -4.7   slack (VIOLATED)

It is a macro-to-register path of about 860 ps of logic after the macro's 240 ps, and it leans on the token-table
macros sitting next to the inversion logic. A register between the popcount and the running sum would give it half
a cycle back at the cost of one cycle per offset-pass step; that change is left for the next RTL round, together
with the clock tree, which will move every path. The core reads 53.1% utilization after detailed placement.

Run on cf555e1
--------------

The offset pass of the inversion engine now registers each word's epoch-qualified bitmap and count after the
token-table read and adds the running sum a cycle later, so the path above is split in two. Its synthesis estimate
went from -47.5 ps to +61 ps and +98 ps for the two halves, at a cost of no more than 2 cycles per batch. The
synthesized netlist grew by 742 cells (152 new flops and a clock gate, and synthesis moved the rest), and the
floorplan sized the core at 260.98 x 163.08 um for 51.9%, which reads 53.2% after detailed placement.

=============== ============ ============ ============ ============
Mode            setup WNS    setup TNS    hold WNS     hold TNS
=============== ============ ============ ============ ============
func            +26.0 ps     0            +8.5 ps      0
shift           +5357.9 ps   0            +4.5 ps      0
=============== ============ ============ ============ ============

The worst functional path is back in heap bank 7, from the queue's read row register to the sift engine's
write-buffer hit flag, the same path as in the second run::

    Startpoint: g_bank[7].u_bank.u_queue.read_row[1]$_SDFFE_PP0P_ (SDFHx4_ASAP7_75t_SL)
    Endpoint: g_bank[7].u_bank.u_engine.buffer_hit[1]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_SL)
    26.0   slack (MET)

This path decides whether the queue head's first read hits a buffered write. In the report it runs from the
queue's registered read row through the select of the head entry (about 12 gates), two full adders that form the
macro address, and an XOR and OR compare with the buffered write's address into the hit flag. The next endpoints are the same flag in banks 6 and 1 and the address
pins of the heap macros. Cells of this run, from synthesis and after detailed placement (taps and fill left out):

================== ========= ========= =======
Unit               synthesis placement flops
================== ========= ========= =======
heap banks (8)     41,896    41,771    10,920
inversion          5,715     5,754     1,597
ingress            2,679     2,677     1,230
crossbar           2,250     2,250     1,280
streamer           2,156     2,146     582
register file      749       749       200
register port      202       202       80
resets             6         8         4
top, ports, repair 1,042     5,883     0
total              56,695    61,440    15,893
================== ========= ========= =======

Of the placed cells 4,746 (7.7%) are SLVT. Wires are estimated, the clock is ideal and the SRAM views are
typical-only with doubled derates, so every figure here is an estimate. Hold at the fast corner was not run.
