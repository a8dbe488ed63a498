Release 1.6
===========

Release 1.6 brings functional ECO 3, the register-port reset mend (Rosetown-ECR plan, section "Functional ECO 3:
register-port reset mend"), into the four delivered configurations: release 1.1, revision B of the 1.0 GHz grade, the
compact outline and the register-file derivative. Each keeps its sign-off configuration, now reading the layout of ECO
3 on its own routed database. Release 1.0 and the grade with spare cells, which are not delivered, stay as they were,
and every layout before ECO 3 still rebuilds to its recorded final DEF. The documents were also brought up to a change
request on the interface's open figures (last section). The runs were made on 97be1e0, and the commit that adds this
record changes only ``README.rst`` and files in ``runs/``.

The fault
---------

The case came with the change request, from 1,500 random start states in each of revision B and the register-file
derivative: ``rst_core_n`` low for four ``clk_core`` cycles, ``clk_reg``'s first edge 0.05 to 1.2 ns before
``rst_core_n`` rises, ``rst_reg_n`` falling after that edge and before ``rst_core_n`` rises, for 20 ns. Four starts
read CONTROL = 1 or STATUS.ERR_CAPACITY = 1 after the sweep, and about one start in five had the core carry out an
access that nobody requested. Those random-start runs were not repeated here.

The cause is in the register port: ``xfer_req`` is a flop that the register reset clears at its first ``clk_reg``
edge, and ``xfer_we``, ``xfer_addr`` and ``xfer_wdata`` have no reset. The register file starts an access two to three
``clk_core`` cycles after the core reset's release. When that comes before the next ``clk_reg`` edge, the core
synchronizes the port's request of before the reset and takes its address and data. Every signal that crosses between
the clocks was listed from the RTL: the request and the acknowledge, which leave their domains from flops that their
own reset clears only at the next edge of their clock, the held address, direction, data and read data, which are read
only behind a synchronized request or acknowledge, and ECO 1's copy of the core reset, which enters ``clk_reg`` through
its own two-flop synchronizer. The mend therefore gates the request and the acknowledge, each with its own domain's
reset (design review rows H1 to H4).

The four-state check
--------------------

The project's four-state reset check (``tb/gate/xprop_tb.sv``, ``make xprop``) had both resets assert at one instant.
It now runs three orders on a netlist started from unknown: ``together`` as before, ``staggered`` (``clk_reg`` rises
at 25.0 ns, ``rst_reg_n`` falls at 25.3 ns, ``rst_core_n``, low since 20.896 ns, rises at 25.6 ns, and the next
``clk_reg`` edge is at 30.0 ns) and ``reg_first`` (``rst_reg_n`` low from 20.3 to 40.3 ns, ``rst_core_n`` from 37.3 to
42.0 ns). After the sweep it requires ``s_axis_tready`` high and reads ID, CONTROL, CAPACITY, EXPERT_BASE and STATUS
against their reset values.

=================================================== ============ ============ ============
Netlist                                             together     staggered    reg_first
=================================================== ============ ============ ============
release 1.1's final netlist (before ECO 3)          pass         FAIL         pass
release 1.1's RTL, synthesized (before ECO 3)       pass         FAIL         pass
revision B, compact, derivative (before ECO 3)      pass         FAIL         pass
the four final netlists with ECO 3                  pass         pass         pass
release 1.1's RTL with ECO 3, synthesized           pass         pass         pass
=================================================== ============ ============ ============

In the failing runs ``s_axis_tready`` is unknown from the end of the sweep (7,057 failing samples), and CONTROL,
CAPACITY, EXPERT_BASE and STATUS read unknown bits. The runs before ECO 3 on revision B, the compact outline and the
derivative are ``make eco3-NAME-xprop-fails``, which expects that failure on the database before the ECO and runs in
every ``make signoff``. Each run takes a few seconds.

ECO 3's layouts
---------------

``eco/eco3_layout.tcl`` finds the two synchronizers' first stages and the AND (the synchronizer's synchronous reset)
that feeds each, and puts the new gate ahead of that AND's input from the other domain, so the source register's
other loads keep its own output. On the databases with spares each gate is a spare NAND2 and a spare inverter, in
metal alone; on release 1.1 it is an added AND2x2, legalized with every base cell locked.

===================== =================================== ====== ================================================
Configuration         Cells                               Nets   Final DEF sha256
                                                          routed
===================== =================================== ====== ================================================
release 1.1           ``eco3_request_gate`` at (7.236,    6      f5399e0b166c599a17bfb23a9703a1ae5f215c38d2f53683
                      96.390), ``eco3_acknowledge_gate``         a24aa5e53c116543
                      at (7.128, 97.200)
revision B            spare_35 NAND2 and INV (21 um),     10     4e573615107e81af1a04ff6a87fb571d0729ce9786bc39c9
                      spare_21 NAND2 and INV (28 um)             bfb23a9703a1ae5f
compact outline       spare_20, two NAND2 and two INV     9      f2f5ec4f28a0a9fbc2ab01480a95134720296d22b1e93fc2
                      (14 to 15 um)                              a15591420f462229
register files        spare_35, two NAND2 and two INV     9      d014dbf9c79391299d677af7d7a79aec74d6caf066bb3beb
                      (9 to 11 um)                               0ff9e53fb74dc3e4
===================== =================================== ====== ================================================

Each ECO run takes under a minute. The detailed router left no violation on any of them. The script's own look at the
new paths, on one extraction read back as SPEF, gives 485 to 926 ps of setup slack into the two synchronizers under
the clock-to-clock and reset-pin bounds; sign-off's timing below is the one that counts. An earlier print of the same
script read the timer before the SPEF was read back, so not on the extracted wires (hold -11.6 to -26.7 ps); the
ECOs were run again with the SPEF read back and gave the same final DEFs.

Sign-off in the checkout
------------------------

``signoff run ... --record`` on 16a7bae's layouts, two at a time at seven jobs:

===================== ============== ============================================================================
Configuration         Verdict        Figures that moved from the layout before ECO 3
===================== ============== ============================================================================
release 1.1           SIGNOFF PASS   setup TT +263.9 ps (+263.6), FF +329.6 ps (+329.4), shift SS +142.5 ps
                                     (+142.0); mutants 27 of 30 on a new draw (26); crossings 11 items with the
                                     two new reset crossings; frozen against release 1.0: cells added 14 of 17,
                                     nets rerouted 32 of 32
revision B            SIGNOFF PASS   setup FF +280.2 ps (+278.4), shift SS +323.1 ps (+324.1); mutants 27 of 30
                                     (26); base layers unchanged against the grade with spares; 12 spares in use
compact outline       SIGNOFF PASS   setup TT +300.1 ps (+299.3); mutants 27 of 30 (26)
register files        SIGNOFF OPEN   setup FF +367.6 ps (+367.8), shift SS +333.7 ps (+332.7); mutants 24 of 30
                                     (23), open in ``signoff/pending``
===================== ============== ============================================================================

Hold, batch cycles, coverage, IR drop, power, DRC and the gate-level runs equal the earlier layouts' to the figure the
README gives. The derivative's new draw has survivors 3, 7, 15, 20, 23 and 27: 16 and 32 of the earlier draw are not
in it, and 7 (bank 0's ``end_seen`` stuck at 1) is of the kind of release 1.0's survivors 2 and 8. 20 and 27 have the
descriptions of the earlier draw's 20 and 27, which ``make rf-unit`` catches on one bank; that was not run again
against this draw. The pending row's text follows the new draw.

The own checks of the four (``make eco3-NAME-checks``) passed in the checkout, each bad input failing as it should:
approved list, floorplan, SLVT, hold buffers, clock tree, scan shift, the four-state reset in three orders, spares,
the staggered order failing on the database before ECO 3, equivalence of the final netlist with the patched RTL
(``equivalence: proved`` for each, revision B's on the drop-flop copy), and for revision B ECO 2's drop flop in chain 3
after ``ready_q`` and the reset sweep with 1,411 core resets on the patched copy.

``make views-check`` in the checkout built the hand-off views of the four from their ECO 3 databases and read them
back: 23 of 23 checks pass for revision B, the compact outline and the derivative, and 22 of 23 for release 1.1,
whose SS model asks for 216.48 ps of hold on ``m_axis_tready`` where the block's own path needs 207.84 ps, the same
safe-side miss as release 1.1's views before ECO 3 (run record "Hand-off views"). The layout picture in the README is
``make eco3-rf-picture``.

Clean clone, ``make signoff``
-----------------------------

A fresh clone of the main branch at 97be1e0, with an empty ``build/`` folder (a link to a new folder) and the
project's environment, ran once::

    git clone /work/main /var/cache/rosetown/clean16 && cd /var/cache/rosetown/clean16
    make THREADS=8 signoff

It built the restricted views, the six earlier layouts and ECO 3 on the four delivered ones, with CI's clean clone
sharing the machine for the first 19 minutes, ran the six sign-off runs two at a time at seven jobs each, then the
own checks and the rebuild check, and exited 0 after 9,090 s (151.5 minutes).

===================== ============== ===================================================================
Configuration         Verdict        Checks
===================== ============== ===================================================================
release 1.0           SIGNOFF OPEN   27 passed; open: mutants (the ``tool:`` row, 25 of 30)
release 1.1, ECO 3    SIGNOFF PASS   29 passed
grade with spares     SIGNOFF PASS   29 passed (mutants 26 of 30)
revision B, ECO 3     SIGNOFF PASS   29 passed
compact, ECO 3        SIGNOFF PASS   29 passed
register files, ECO 3 SIGNOFF OPEN   28 passed; open: mutants (24 of 30, listed with each survivor's cause)
===================== ============== ===================================================================

Each run's ``record`` check passed against ``runs/signoff.csv`` (16 of 16 items). In the clone the lock is not
applicable, since the locked files lie outside the repository; ``signoff lock`` in the checkout gave LOCK PASS (9 of 9
locked files unchanged, no pending row off the locked list). Release 1.0's ``tool:`` row gave the same 25 of 30 with
signoff 1.6d, and stays. Every figure of the four ECO 3 configurations equals that of the checkout's ``--record``
runs, and the final DEFs of all ten layouts equal the checkout's: the six before ECO 3 rebuilt to their recorded DEFs
(``make rebuild-check``, which failed as it should on a list with one changed digit), and ECO 3's four to those in the
table above.

Every own check of the six configurations passed and each failed on its bad input. The four-state reset passed in
all three orders on the four ECO 3 netlists; on release 1.0 and the grade with spares it passed together and
reg_first, and the staggered order failed on them as their failing case, as it did on each database before ECO 3 in
the ECO 3 configurations' checks. Every equivalence proof of an ECO 3 netlist with its patched RTL ended
``equivalence: proved``; revision B's drop flop is in chain 3 after ``ready_q``, and its reset sweep gave 1,411 core
resets.

CI
--

A clean clone of 97be1e0 passed ``.ci/run`` in 1,145 s (19.1 minutes) with an empty home folder, beside the clean
clone's layout builds (run record "CI flow"). Its function lane now reads the ECO 3 copies of release 1.1, revision B
and the derivative.

Documents
---------

A change request on the interface's open figures was brought into the documents alone, with no new test or layout
run: STATUS.INPUT is 1 from the edge that accepts a batch's first beat until the batch's heaps are free for the next
batch (it said "while a batch is arriving or its insertions are still running", which the design's ``input_busy``,
which waits for ``heap_release``, does not keep); entries go in increasing local expert index; BATCH_CYCLES is the
difference of two edge counts; OUTPUT stays 1 for at most 450 cycles after a short batch; ``s_axis_tready`` rises
after the 259th ``clk_core`` edge after ``rst_core_n``'s release; an access takes at most 12 ``clk_reg`` cycles
without a reset in between; flags, counters and STATUS show an event within 3 ``clk_core`` cycles; the 10,000-cycle
bound holds also behind a streaming batch, and none is given for other batches; ``clk_reg`` may stop while
``clk_core`` runs; and at power-up ``rst_reg_n`` must fall before ``rst_core_n`` rises. The figures behind them
(428 and about 410 cycles of OUTPUT, 5 to 10 ``clk_reg`` cycles an access, two and three ``clk_core`` edges, up to
9,352 cycles back to back) came with the request from its simulation runs and were not run again here. The
integration notes and the plan point to the interface for the sweep and OUTPUT figures.

Open items at the release
-------------------------

The README lists them. New with this release: the derivative's mutant score on its new draw (24 of 30), the
power-up order that no design change can remove (row H3), the acknowledge gate that no failing simulation shows (row
H2), release 1.0 and the grade with spares without ECO 3 (row H4), and the interface figures taken from the change
request.
