Runs
====

Every run of the flow that decided something, newest last. Layout figures are from detailed placement at the slow
corner with estimated wires and ideal clocks; no run has reached global routing, so overflow and DRC counts do not
exist yet. Area is the core area with the synthesized cell area in brackets.

========================= ========= ================ ================ ============== ======== ======= ===============
Run                       Stage     Setup WNS (func) Setup TNS (func) Hold WNS       Overflow DRC     Area (um2)
========================= ========= ================ ================ ============== ======== ======= ===============
first synthesis, 189d53c  placement +30.3 ps         0                +7.5 / +3.3 ps not run  not run 44,996 (10,094)
smaller units, 1b05a4f    placement +39.5 ps         0                +9.1 / +3.3 ps not run  not run 42,420 (8,871)
packed root keys, 790f66c placement -4.7 ps          -4.7 ps          +7.4 / +4.5 ps not run  not run 42,420 (8,871)
offset pipeline, cf555e1  placement +26.0 ps         0                +8.5 / +4.5 ps not run  not run 42,561 (8,950)
========================= ========= ================ ================ ============== ======== ======= ===============

Hold is given as func / shift. Shift setup has over 5 ns of slack in every run. The first run used the RTL of the
working tree on top of 189d53c, before the bank and inversion engine shrank; the others used their commit's RTL.

Records
-------

* "Placed timing": the worst paths of each placed run, and cells by unit.
* "Core M8 straps": why the core straps on M8 are thin.
* "CI flow": what CI runs and how long it takes.
* "Full bit published at the append": the filter case of the second plan review, and the failing copy of the RTL.
* "Sign-off function checks and early run": CI's sign-off excerpts and the surviving mutants.
* "Gate-level simulation of the synthesized netlist": every bench run from random and all-ones starts.
