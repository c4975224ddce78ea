# -----------------------------------------------------------------------------
# gates.mk  Simulator command line of the clock gate checks
# -----------------------------------------------------------------------------

# Included by tb/gates/gates.mk. The simulator exits 1 on $error, and its own
# notes at the end of a log start with GATE_SIM_NOTE.
GATE_THREADS  ?= 4
GATE_SIM      := poppy sim --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) --timescale 1ns/1ps
GATE_SIM_NOTE := ^poppy:
