# Layout picture

source flow/settings.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "final"}]

# Read the layout as DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $flow_dir/$stage.def

# Leave the supply grid out of the picture
# Only the copy read here loses the wires, because the grid would hide the cells and the signal routes.
foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        odb::dbSWire_destroy $wire
    }
}

gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
save_image -resolution 0.06 [file normalize $flow_dir/$design.png]

puts "flow: picture of $stage in $flow_dir/$design.png"
