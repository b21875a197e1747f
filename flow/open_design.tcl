# Design loading for every stage

source flow/settings.tcl
source tools/layout_hooks.tcl
source $grade_dir/layers.tcl
set_thread_count $thread_count

# Read the kit
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
if {![info exists stage_corners]} { set stage_corners ss }
if {[llength $stage_corners] > 1} { define_corners {*}$stage_corners }
foreach corner $stage_corners {
    set channel [open $grade_dir/liberty_$corner.txt]
    foreach library [split [string trim [read $channel]] \n] {
        if {[llength $stage_corners] > 1} { read_liberty -corner $corner $library } else { read_liberty $library }
    }
    close $channel
}
set_dont_use $dont_use_cells

# Open the previous stage
if {$stage_input eq ""} {
    read_verilog $synth_dir/$design.v
    link_design $design
} else {
    read_db $flow_dir/$stage_input.odb
}
puts "flow: $stage_name from [expr {$stage_input eq "" ? "the netlist" : $stage_input}]"

# Constrain at the slow corner
# A session with both corners keeps the slow derates, which are heavier on the capture clock than the fast ones,
# so hold at FF is repaired with a little more margin than sign-off asks.
set plb_corner ss
read_sdc constraints/plb_func.sdc
if {[info exists clock_tree_built]} { set_propagated_clock [all_clocks] }
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
if {$stage_input ne ""} {
    set_routing_layers -signal $grade_signal_layers -clock $grade_clock_layers
}

# Free and hold the test inputs
# The sign-off slew check sees test_mode and scan_en switching, while the timer gives a constant net no slew, so
# slew and load are repaired and reported with their case analysis taken off.
proc free_test_inputs {} {
    unset_case_analysis [get_ports $::test_inputs]
}
proc hold_test_inputs {} {
    set_case_analysis 0 [get_ports $::test_inputs]
}

# Print slack at each corner
proc report_corner_slack {label} {
    foreach corner $::stage_corners {
        set scene [sta::find_scene $corner]
        puts [format "flow: %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}
