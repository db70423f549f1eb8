read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(INPUT_DEF)
if {![info exists ::env(IMAGE_WIDTH)]} {
    set ::env(IMAGE_WIDTH) 1600
}

# The view settings take effect only inside the window, so they run as its start-up script.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width $::env(IMAGE_WIDTH) $::env(OUTPUT_IMAGE)
}
gui::show $view false
