Gate-level simulation of the synthesized netlist
================================================

Sign-off's gate-level check was run on the synthesized netlist of cf555e1, with
``signoff run signoff/rosetown_ecr.toml --only gatesim``. It runs every bench run on the netlist with the kit's cell
models and no delays, from three random start states (flops, memories and the bench's own variables) and from all
ones. Every run passed from every start::

    synth/test=workload,seed=1       passes from seed1, seed2, seed3, ones
    synth/test=reset_core,seed=4     passes from seed1, seed2, seed3, ones
    synth/test=reset_min,seed=6      passes from seed1, seed2, seed3, ones
    ... the other nine runs alike, 12 of 12
    ERROR gatesim      12 of 13 items passed, 231 s
            error final/build: files.def: there is no file build/rosetown_ecr/final.def

The one error is the final netlist, which does not exist before routing. This is the check that the design review's
R4 names: a clock gate whose enable powers up closed must still pass the reset's edges to its flops. With every
gate's enable forced on during reset, no run saw stale state after reset from any start. The same check on the final
netlist waits for the routed layout.
