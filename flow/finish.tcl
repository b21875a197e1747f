# Fill, final timing and GDS

set stage_name 8_finish
set stage_input 7_eco
set stage_corners {ss ff}
set clock_tree_built 1
source flow/open_design.tcl

set reports $flow_dir/reports
file mkdir $reports

# Measure cells and utilization before fill
# Utilization counts cells, taps and macros over the core less the keep-out.
set block [ord::get_db_block]
set cell_area 0.0
set fixed_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getName] eq $tap_cell} {
        set fixed_area [expr {$fixed_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {($cell_area + $fixed_area) / ($core_area - $keepout_side * $keepout_side)}]
puts [format "flow: cells %d (SLVT %.1f %%), cell area %.1f um2, utilization without the keep-out %.1f %%" \
    $cell_count [expr {100.0 * $slvt_count / $cell_count}] $cell_area [expr {100 * $used}]]

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# Connect supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Save before extraction
# Extraction drops the router's patches, so the database and the DEF are written first.
source flow/save_stage.tcl
write_def $flow_dir/final.def

# Extract once for both corners
# The kit has one set of extraction rules, so both corners read the same parasitics. The router's own count
# judges any short that the extraction keeps as a fault.
extract_final $platform_dir/rcx_patterns.rules
foreach corner $stage_corners {
    write_spef $flow_dir/${stage_name}_$corner.spef
    read_spef -corner $corner $flow_dir/${stage_name}_$corner.spef
}

# Time ports against the routed tree
read_sdc constraints/plb_func.sdc
set_propagated_clock [all_clocks]

# Report each corner with its own derates
set summary [open $reports/final.rpt w]
foreach corner $stage_corners {
    source $grade_dir/derate_$corner.tcl
    set scene [sta::find_scene $corner]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/final_hold_$corner.rpt
    set line [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    puts "flow: final $line"
    puts $summary $line
}
free_test_inputs
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_design_rules.rpt
hold_test_inputs
close $summary

# Write the layer set-up for the merge
# KLayout finds the LEFs of a .lyt relative to the DEF, so a run-time copy names them by full path.
set cache [file normalize $flow_dir]
set channel [open $platform_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_files ""
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
        fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef] {
    append lef_files "<lef-files>$platform_dir/lef/$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_files technology
set channel [open $cache/asap7.lyt w]
puts $channel $technology
close $channel

# Merge the GDS
# The SRAM and register file abstracts have no layout, so their cells are allowed to stay empty.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $flow_dir/final.def] \
    -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= -rd tech_file=$cache/asap7.lyt \
    -rd out_file=[file normalize $flow_dir/final.gds] -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "flow: $flow_dir/final.gds written"
