# Tool command lines

THREADS := 4

# Synthesis
SYNTH := gatesyn tools/synth.tcl $(THREADS)

# Floorplan and placement
PNR := laypnr -threads $(THREADS) -no_splash -exit

# Clock tree, repair, routing and finish
LAYOUT_THREADS := 8
PNR_LAYOUT := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
# Bound the tree's skew, which laypnr's tree builder otherwise spends on data paths (1.3 ns on clk_core)
CTS_OPTIONS := -max_skew 0.15
# Estimates from the extraction rules, which laypnr reads after the wire settings
RC_HOOK := tools/rc_hook.tcl
export FLOW_RC_HOOK := $(CURDIR)/$(RC_HOOK)

# GDS merge with KLayout's Python module
GDS_MERGE := $(PYTHON_EXE)

# Layout picture, which the router cannot draw
IMAGE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit

# Gate-level simulation in four states, cells without timing
SIM_GATES := poppy sim --threads $(THREADS) -nospecify +define+FUNCTIONAL --timescale 1ns/10ps

include tools/equivalence.mk
