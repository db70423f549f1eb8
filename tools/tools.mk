# SYNTHESIS
# gatesyn runs the synthesis script, which reads its settings from the environment.
run_synthesis = gatesyn tools/synth.tcl
run_unit_synthesis = gatesyn tools/synth_units.tcl

# PLACE AND ROUTE
# laypnr takes OpenROAD's Tcl. The thread count is pinned on the command line as well as in each
# script, so that repeated runs give the same layout.
run_layout = laypnr -exit -no_splash -threads $(NUM_THREADS) $(1)

# CLOCK TREE
# Options of laypnr's tree builder for the local trees under the clock gate copies and buffers.
# -max_skew bounds each local tree with its routing reserve, and -no_tree_balance keeps a tree from
# waiting for hold on a later one, since the flow matches the trees' latencies itself afterwards.
export TREE_BUILDER_OPTIONS := -max_skew 0.2 -no_tree_balance

# Layer range of the clock trunk nets, which the flow finds in flow/clock_nets.tcl.
export TRUNK_LAYER_HOOK := tools/trunk_layers.tcl

# LAYOUT PICTURE
# laypnr draws no picture, so OpenROAD's viewer renders the DEF off screen.
run_picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(NUM_THREADS) $(1)

# ANTENNA CHECK
# OpenROAD's antenna check, the one that sign-off runs, reads the routed DEF in place of laypnr's
# own, which passed a net that sign-off failed (README.rst).
run_open_layout = openroad -exit -no_splash -threads $(NUM_THREADS) $(1)

# LAYOUT SCRIPTS
# KLayout runs the Python scripts for the congestion picture and the GDS merge without a window.
run_klayout = klayout -zz -r $(1)

# VERSIONS
# The stamps of the stages take these in, so a new tool version redoes the build.
tool_versions := $(shell gatesyn --version 2>&1 | head -n 1; laypnr -version 2>&1 | head -n 1; openroad -version 2>&1 | head -n 1)

include tools/simulation.mk

# EQUIVALENCE
# eqcheck proves a layout netlist against a reference that gatesyn writes from the RTL, and a later
# layout netlist against an earlier one.
run_equivalence = tools/equivalence.sh $(1) $(2)
run_layout_equivalence = tools/equivalence_layout.sh $(1) $(2) $(3)

# The gated RTL against the RTL of a release commit, with each clock gate read as a load enable.
run_release_equivalence = tools/equivalence_release.sh $(1) $(2) $(3)

# Two synthesized netlists, registers paired by name. The fourth argument names registers whose next
# state is cut free on both sides (name prefixes and their count), then registers of the golden side
# only, which are taken out (name prefixes and their count).
run_release13_equivalence = tools/equivalence_release13.sh $(1) $(2) $(3) $(4)
