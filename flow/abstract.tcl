source flow/load.tcl
set top [$block getName]

# LEF ABSTRACT
# Every layer that the block uses is blocked over the die, and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$top.lef

# NETLIST
# The scan-inserted netlist, without the cells that carry no logic.
write_verilog -remove_cells $physical_cells $::env(VIEW_DIR)/$top.v

file copy -force $::env(FLOW_DIR)/reserved_tracks.txt $::env(VIEW_DIR)/$top.reserved_tracks.txt
