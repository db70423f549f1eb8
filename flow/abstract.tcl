source flow/load.tcl
set top [$block getName]

# RESERVED-TRACK MAP
# A copy keeps the date of the floorplan's map, which make would then take for an old view.
set reserved_map $::env(VIEW_DIR)/$top.reserved_tracks.txt
file copy -force $::env(FLOW_DIR)/reserved_tracks.txt $reserved_map
file mtime $reserved_map [clock seconds]

# LEF ABSTRACT
# Every layer that the block uses is blocked over the die, and only the pins stay open. Met4 is then
# redrawn with a slot along each stretch of the map, so that the chip can route its buses there.
set blocked_abstract $::env(FLOW_DIR)/abstract_blocked.lef
write_abstract_lef -bloat_occupied_layers $blocked_abstract
set abstract $::env(VIEW_DIR)/$top.lef
source flow/reserved_slots.tcl

# NETLIST
# The scan-inserted netlist, without the cells that carry no logic.
write_verilog -remove_cells $physical_cells $::env(VIEW_DIR)/$top.v
