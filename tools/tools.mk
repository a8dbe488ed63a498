# Tool commands for each step of the flow

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

PNR = laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

SIM = poppy
EQUIV = eqcheck

# Pictures: the router draws none, so the open layout viewer does
VIEWER = openroad -exit -no_init -no_splash

EQUIV_RUN = tools/equiv.sh
EQUIV_FILES = tools/equiv.sh tools/equiv_job.yaml

# Router hooks for the options and steps of its own
export PNR_HOOKS = tools/pnr_hooks.tcl

# Gate-level simulation, zero delay in four states from an unknown start: $(call GATE_SIM,TOP,FILE_LIST,FILES)
GATE_SIM_THREADS = 4
GATE_SIM = $(SIM) sim -nospecify --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) --seed 1 --top $(1) -f $(2) $(3)

# RTL simulation of the bench with the premise checks bound in, as a template: scripts/survivor_props.py fills in
# {top}, {files} (a file list) and {args} (plusargs)
export RTL_SIM = $(SIM) sim --timescale 1ns/1ps --threads 2 --build-threads 2 --seed 1 --top {top} -f {files} {args}
