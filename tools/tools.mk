# SYNTHESIS
# gatesyn runs the synthesis script, which reads its settings from the environment.
run_synthesis = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# laypnr takes OpenROAD's Tcl. The thread count is pinned on the command line as well as in each
# script, so that repeated runs give the same layout.
run_layout = laypnr -exit -no_splash -threads $(NUM_THREADS) $(1)

# LAYOUT PICTURE
# laypnr draws no picture, so OpenROAD's viewer renders the DEF off screen.
run_picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(NUM_THREADS) $(1)

# VERSIONS
# The stamps of the stages take these in, so a new tool version redoes the build.
tool_versions := $(shell gatesyn --version 2>&1 | head -n 1; laypnr -version 2>&1 | head -n 1; openroad -version 2>&1 | head -n 1)

include tools/simulation.mk

# EQUIVALENCE
# eqcheck proves a layout netlist against a reference that gatesyn writes from the RTL.
run_equivalence = tools/equivalence.sh $(1) $(2)
