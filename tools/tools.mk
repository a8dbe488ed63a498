# Tool commands for each step of the flow

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

PNR = laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

SIM = poppy
EQUIV = eqcheck
