Sign-off function checks and early run
======================================

What CI runs of the sign-off command, from a clean clone with an empty home folder, on the machine's sign-off 1.6d.
The first run was on 794a272, and the second on cf555e1, after the inversion engine's offset pass gained a pipeline
stage. The whole of ``.ci/run`` passed both times, in 577 s and (with coverage added) 649 s.

Function checks
---------------

``signoff run signoff/rosetown_ecr.toml --only lock,design,bench,coverage,mutants`` on cf555e1::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 62 s
            note: 7 points in constant functions, or in code that constants switch off, are not counted
    OPEN  mutants      1 of 2 items passed, 406 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: bench_batch_cycles=9222
    SIGNOFF PARTIAL rosetown_ecr (not signed off): 3 passed; open: mutants; not applicable: lock

Coverage is 99.8% of lines and 99.3% of branches.

The lock check (left out above) was not applicable in a clone outside the project's home, where the locked files
can't be found. In the project's own checkout it passes, 2 of 2. The twelve bench runs took 19 to 21 s of simulation
in all.

The control draw passed with 15 of 20 caught (75%, bar 70%). The mutants of the whole design fell one short in
every run. An early run had survivors that the prover could not model, because the published root keys were an
unpacked array written on per-expert gated clocks. With the keys packed it proved some survivors equivalent, and the
draw replaced them. The RTL change of cf555e1 moved the outcomes a little: the root-stability mutant (22), a survivor on
794a272, was caught there by the ``corners`` run, and bank 0's end-seen flag (8), proved equivalent on 794a272, was
left undecided and survived. The survivors, with the reasoning for each (none is proved):

* 2 and 8, bank 7's end mark stuck at 1 and bank 0's end-seen flag stuck at 1. Every bank gets the end mark on the
  same edge, and the inversion engine starts only when all eight are done, so no bank can be read early.
* 13, an odd macro's enable stuck at 1. The macro reads while idle, and no read data is used unless a read was asked
  for.
* 16, scan_en stuck at 0 on the test-enable net that every clock gate shares. It shows only with scan_en high in
  functional operation, which the specification rules out, and in a bench run that held scan_en high for 200 cycles
  of a batch the unmutated design no longer matched the model, so no functional check can use it.
* 22 (a survivor on 794a272 only), the root-stability wait comparing the level with its low bit inverted. It was
  taken for a one-cycle change of the wait and added alternating batches to the sift run (a large score, then one that
  beats the root it leaves behind), which a copy of the RTL with this change passed. On cf555e1 the ``corners`` run
  catches it, so it does change outputs, and the reasoning above was wrong for it.
* 30, bit 9 of the sinking entry's tie-break. The entry that sinks is always the newest token, so a tie with a child
  always goes the same way whatever bit 9 says.

A later search (the testbench notes, section Limits) built the bench against each survivor's netlist with a
monitor that folds every output into a hash at each clock edge. In all twelve runs, and with extra ties, resets
around a batch's end and status reads while a batch drains, no survivor changed any output in any cycle. These stay
listed in ``signoff/pending``. The control survivors (97, 99, 100, 101 and 104) are in the streamer's and
the inversion engine's idle flags, which only hold a clock gate open, the start of the slice counter and a sift start
condition. They were not analysed further, because the control draw passes.

Early run
---------

``signoff run signoff/rosetown_ecr.toml --early build/rosetown_ecr/3_2_global.def``::

    PASS  placement    2 of 2 items passed, 8 s
            note: only taps were judged, by the rows and by the 59516 of 59855 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 132 s
    PASS  constrained  19 of 19 items passed, 132 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
    PASS  sdc          21 of 21 items passed, 132 s
    figures: timed_endpoints=66478 exceptions=16 excepted_endpoints=4376 max_delays_ns=16.176
    SIGNOFF PARTIAL rosetown_ecr (not signed off): 4 passed; not applicable: lock

The flow's own checks in the same run passed: every netlist and DEF on the approved list (55,974 instances in
synthesis, 65,355 after global placement), no untimed endpoint or unmatched constraint in either mode, no unconnected
supply pin, equivalence of the global placement netlist with the RTL proved, and the floorplan check (52.9%
utilization, macro sides and orientations, pin order, eight chains of 2,235 to 2,238 flops in ``clk_core`` and 80 in
``clk_reg``, signals on M2 to M7, supplies on M1, M2, M8 and M9). Each check's failing case failed as it should.
