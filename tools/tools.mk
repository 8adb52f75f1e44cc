# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

TOOL_THREADS ?= 4
