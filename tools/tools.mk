# SYNTHESIS
GATESYN       ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT  ?= medium
SYNTH_COMMAND  = $(GATESYN) tools/synth.tcl

# PLACE AND ROUTE
# The flow runs on laypnr, which takes OpenROAD's command line and scripts.
LAYPNR       ?= /usr/local/bin/laypnr
export OPENROAD_EXE := $(LAYPNR)
PNR_COMMAND   = $(LAYPNR) -exit -no_init -threads $(NUM_CORES)

# Timer settings under which the timing views read as sign-off times each
# level (flow/common/abstract.tcl, flow/common/timing_view.tcl)
VIEW_SETTINGS := tools/view_settings.tcl
