# PLACE AND ROUTE TOOL
# Stage scripts are plain OpenROAD Tcl; the router runs them with a pinned
# thread count and keeps its own log.
PNR ?= laypnr
PNR_THREADS := 8

# $(call run_pnr,SCRIPT,LOG)
define run_pnr
$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null || { tail -n 20 $(2); exit 1; }
endef
