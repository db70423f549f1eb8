# PLACEMENT PADDING
# Scan flops and cells of four or more inputs keep one free site on each side. The list comes from
# the kit's Liberty and names every cell of that kind, so only the masters in the LEF are passed on.
set channel [open $::env(LIST_DIR)/padded_masters.txt]
set padded_masters {}
foreach name [regexp -all -inline {\S+} [read $channel]] {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
        lappend padded_masters $name
    }
}
close $channel
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# Some pairs of this kit's cells break the implant rule npc.2 where they abut: a tie cell beside
# several cells, and an and2_0 beside an o21ai_0 (run R1's DRC). The less common cell of each pair
# is padded as well.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
