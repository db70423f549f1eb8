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

# A tie cell beside some cells of this kit breaks the implant rule npc.2, so it is padded as well.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
