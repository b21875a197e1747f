# Hand-off views of one mode and corner

# Scripts get no arguments, so the mode, the corner and the work folder come from the environment.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set work_dir $::env(VIEWS_WORK)
source flow/settings.tcl
source tools/layout_hooks.tcl
set_thread_count $::env(VIEWS_THREADS)
set views_dir build/views
file mkdir $views_dir

# Read the kit at this corner only
# A session with both corners gave the fast model the slow clock-to-output, which hides hold at the top, so
# each corner is written in a session of its own.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
set channel [open $grade_dir/liberty_$corner.txt]
foreach library [split [string trim [read $channel]] \n] { read_liberty $library }
close $channel

# Open the final layout
read_db $flow_dir/8_finish.odb
read_spef $flow_dir/8_finish_$corner.spef
puts "views: 8_finish at $corner with 8_finish_$corner.spef, mode $mode"

# Copy the constraints without driving cells
# The timing model counts a port's driving cell into every arc of that port, about 25 ps, and a session cannot
# unset one, so the model is timed on a run-time copy of the constraints that leaves set_driving_cell out.
set constraints_dir $work_dir/constraints_${mode}_$corner
file mkdir $constraints_dir
set dropped 0
foreach path [glob constraints/*.sdc] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    incr dropped [regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text]
    regsub -all -line {^(\s*source\s+)constraints/} $text "\\1$constraints_dir/" text
    set channel [open $constraints_dir/[file tail $path] w]
    puts -nonewline $channel $text
    close $channel
}
puts "views: constraints copied to $constraints_dir without $dropped set_driving_cell"

# Constrain with the corner's derates
# The constraints source the grade derates of plb_corner, as in every stage.
set clock_tree_built 1
set plb_corner $corner
read_sdc $constraints_dir/plb_$mode.sdc
set_propagated_clock [all_clocks]

# Write the timing model
# The model carries the derates in its setup and hold checks only. Its clock-to-output arcs leave them out and
# take the chip's derates (Twinspot-PLB integration notes, Hand-off views).
set library [expr {$mode eq "func" ? "plb_$corner" : "plb_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name plb $views_dir/$library.lib
puts "views: $library.lib written"

# Copy the parasitics
if {$mode eq "func"} {
    file copy -force $flow_dir/8_finish_$corner.spef $views_dir/plb_$corner.spef
    puts "views: plb_$corner.spef written"
}

# Write the corner-free views once
# The slow functional session writes them, since the abstract, the netlist and the layout are the same at every
# corner.
if {$mode eq "func" && $corner eq "ss"} {
    # Write the abstract
    # The block owns M1 to M7, so one micron of detail at the edge is enough to reach the pins. The abstract comes
    # out closed over the monitor keep-out too, where the chip places its monitor, so the implant layers and M1 to
    # M4 are opened there.
    write_closed_abstract $work_dir/plb_closed.lef 1.0
    set keepout ""
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
    }
    set hole [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] { ord::dbu_to_microns $value }]
    exec python3 scripts/open_keepout.py $work_dir/plb_closed.lef $views_dir/plb.lef {*}$hole \
        M1 M2 M3 M4 LVTN LVTP SLVTN SLVTP >@ stdout

    # Write the netlist without taps and fill
    # Taps and fill have no function or timing, so the netlist leaves them out and holds the same cells as the
    # SPEF. The DEF and GDS keep them.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $views_dir/plb.v

    # Copy the layout
    file copy -force $flow_dir/final.def $views_dir/plb.def
    file copy -force $flow_dir/final.gds $views_dir/plb.gds
    puts "views: plb.lef, plb.v, plb.def and plb.gds written"
}
