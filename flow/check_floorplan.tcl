# Floorplan and scan check

source flow/settings.tcl
source $grade_dir/layers.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/4_place.def"}]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "check: pass  $name ($detail)"
    } else {
        puts "check: FAIL  $name ($detail)"
        incr failures
    }
}

# Read the layout
if {![file exists $layout]} {
    puts "check: FAIL  no layout at $layout"
    exit 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $layout
puts "check: reading $layout"
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the outline
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict "outline aspect" [expr {abs($aspect - $aspect_ratio) < 0.01}] [format "%.3f against %.2f" $aspect $aspect_ratio]

# Check utilization without the keep-out
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
verdict "keep-out blockage" [expr {$keepout ne ""}] "hard placement blockage present"
if {$keepout eq ""} {
    puts "check: $failures failed"
    exit 1
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free [expr {[um [$core dx]] * [um [$core dy]] - [um [$keepout getDX]] * [um [$keepout getDY]]}]
set utilization_pct [expr {100 * $used / $free}]
verdict "utilization" [expr {abs($utilization_pct - 100 * $utilization) <= 3}] [format "%.1f %% against %.0f %% within 3 points" $utilization_pct [expr {100 * $utilization}]]

# Check the keep-out
set keepout_x [expr {([um [$keepout xMin]] + [um [$keepout xMax]]) / 2 - ([um [$core xMin]] + [um [$core xMax]]) / 2}]
verdict "keep-out size" [expr {abs([um [$keepout getDX]] - $keepout_side) < 0.3 && abs([um [$keepout getDY]] - $keepout_side) < 0.3}] \
    [format "%.2f x %.2f um" [um [$keepout getDX]] [um [$keepout getDY]]]
verdict "keep-out offset" [expr {abs($keepout_x - $keepout_east_offset) < 1}] [format "%.1f um east of the core centre" $keepout_x]
set intruders 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        incr intruders
    }
}
verdict "keep-out free of cells" [expr {$intruders == 0}] "$intruders instances inside"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin]} { lappend blocked [[$box getTechLayer] getName] }
}
verdict "keep-out routing blockage" [expr {[lsort $blocked] eq [lsort $keepout_route_layers]}] "layers [lsort $blocked]"

# Check macro rows and facing pairs
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}
proc check_row {label macros edge} {
    global core
    set flush 0
    set facing 0
    foreach {west east} $macros {
        foreach inst [list $west $east] {
            set box [$inst getBBox]
            if {($edge eq "south" && [$box yMin] == [$core yMin]) || ($edge eq "north" && [$box yMax] == [$core yMax])} { incr flush }
        }
        if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && [[$west getBBox] xMax] < [[$east getBBox] xMin]} { incr facing }
    }
    verdict "$label flush with the $edge edge" [expr {$flush == [llength $macros]}] "$flush of [llength $macros]"
    verdict "$label facing pairs" [expr {$facing == [llength $macros] / 2}] "$facing of [expr {[llength $macros] / 2}] pairs MY then R0"
}
set owner_macros [macros_of fakeram_256x128]
set park_macros [macros_of fakeram_256x64]
set counter_macros [macros_of fakeregfile_128x64]
verdict "macro count" [expr {[llength $owner_macros] == 8 && [llength $park_macros] == 4 && [llength $counter_macros] == 8}] \
    "[llength $owner_macros] ownership, [llength $park_macros] park, [llength $counter_macros] counter"
check_row ownership $owner_macros south
check_row park $park_macros north
check_row counter $counter_macros north
set lane_order 1
for {set index 1} {$index < [llength $owner_macros]} {incr index} {
    if {[[[lindex $owner_macros $index] getBBox] xMin] <= [[[lindex $owner_macros $index-1] getBBox] xMin]} { set lane_order 0 }
}
verdict "ownership lane order" $lane_order "lane 0 at the west end"

# Find the edge of a pin
proc pin_side {name} {
    global die
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return missing }
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
proc pin_y {name} { [[[ord::get_db_block] findBTerm $name] getBBox] yMin }
proc pin_x {name} { [[[ord::get_db_block] findBTerm $name] getBBox] xMin }

# Check pin sides
foreach {pattern side} {rx* west rsp* east ring_* north core_clk north core_rst_n north scan_* south test_mode south} {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
        incr count
        if {[pin_side [$bterm getName]] ne $side} { lappend wrong [$bterm getName] }
    }
    verdict "pins $pattern on the $side edge" [expr {$count > 0 && ![llength $wrong]}] "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

# Check pin order by lane and responder
set lane_order 1
for {set lane 0} {$lane < 3} {incr lane} {
    set next [expr {$lane + 1}]
    if {[pin_y rx${lane}_ready] >= [pin_y rx${next}_valid] || [pin_y rx${lane}_valid] >= [pin_y "rx${lane}_desc\[0\]"]} { set lane_order 0 }
}
verdict "lane pin order" $lane_order "valid, desc, ready, lane 0 at the south"
set responder_order 1
for {set responder 0} {$responder < 7} {incr responder} {
    if {[pin_y "rsp${responder}_mret_tag\[4\]"] >= [pin_y rsp[expr {$responder + 1}]_valid]} { set responder_order 0 }
}
verdict "responder pin order" $responder_order "grouped, responder 0 at the south"
set park_east [tcl::mathfunc::max {*}[lmap inst $park_macros { [$inst getBBox] xMax }]]
set counter_west [tcl::mathfunc::min {*}[lmap inst $counter_macros { [$inst getBBox] xMin }]]
verdict "core_clk in the clock gap" [expr {[pin_x core_clk] > $park_east && [pin_x core_clk] < $counter_west}] \
    [format "x %.2f um between %.2f and %.2f" [um [pin_x core_clk]] [um $park_east] [um $counter_west]]
set owner_east [tcl::mathfunc::max {*}[lmap inst $owner_macros { [$inst getBBox] xMax }]]
set test_west [tcl::mathfunc::min {*}[lmap name {scan_in[0] scan_en test_mode} { pin_x $name }]]
verdict "test pins east of the ownership row" [expr {$test_west > $owner_east}] [format "from x %.2f um" [um $test_west]]

# Check routing layer settings
proc layer_span {span} { lmap layer [split $span -] { string range $layer 1 end } }
lassign [layer_span $grade_signal_layers] signal_low signal_high
lassign [layer_span $grade_clock_layers] clock_low clock_high
verdict "signal layers" [expr {$signal_low >= 1 && $signal_high <= 7}] "$grade_signal_layers within M1-M7"
verdict "clock layers" [expr {$clock_low == 5 && $clock_high == 7}] "$grade_clock_layers"
# Read signal wires from the DEF's NETS section, since a routed layout's wires are not open to Tcl shape by shape
set high_wires 0
set channel [open $layout]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets} { incr high_wires [regexp -all {(?:ROUTED|NEW) M(?:8|9) } $line] }
}
close $channel
verdict "no signal wire above M7" [expr {$high_wires == 0}] "$high_wires shapes"

# Check the scan swap
set plain {}
set scan 0
set open_inputs 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
        if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} { incr open_inputs }
    } elseif {[string match DFFHQN* $master]} {
        set allowed 0
        foreach pattern $scan_skip_patterns {
            if {[string match $pattern [$inst getName]]} { set allowed 1 }
        }
        if {!$allowed} { lappend plain [$inst getName] }
    }
}
verdict "scan flops swapped" [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, [llength $plain] plain flops outside the synchronizers [lrange $plain 0 2]"
verdict "scan inputs connected" [expr {$open_inputs == 0}] "$open_inputs scan flops with SI or SE open"
set chains 0
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            incr chains
            break
        }
        if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} break
        set net [[$driver findITerm A] getNet]
    }
}
verdict "scan outputs driven by chains" [expr {$chains == 8}] "$chains of 8"

# Group the spare cells by cluster
# A spare is named spare_NN_KIND_N, and NN numbers its cluster.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> id]} { dict lappend clusters $id $inst }
}
proc mix_counts {mix} {
    set counts [dict create]
    foreach {label master count} $mix { dict incr counts $master $count }
    return $counts
}
proc same_mix {a b} {
    if {[dict size $a] != [dict size $b]} { return 0 }
    dict for {master count} $a {
        if {![dict exists $b $master] || [dict get $b $master] != $count} { return 0 }
    }
    return 1
}

# Check the cluster count and mix
set full_mix [mix_counts $spare_full_mix]
set small_mix [mix_counts $spare_small_mix]
set full 0
set small 0
set other {}
dict for {id members} $clusters {
    set counts [dict create]
    foreach inst $members { dict incr counts [[$inst getMaster] getName] }
    if {[same_mix $counts $full_mix]} {
        incr full
    } elseif {[same_mix $counts $small_mix]} {
        incr small
    } else {
        lappend other $id
    }
}
verdict "spare clusters" [expr {$full == $spare_full_clusters && $small == $spare_small_clusters && ![llength $other]}] \
    "$full full and $small small against $spare_full_clusters and $spare_small_clusters, [llength $other] of another mix [lrange $other 0 2]"

# Check that every spare is fixed on a row site
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spares {}
set loose {}
set off_site {}
dict for {id members} $clusters {
    foreach inst $members {
        lappend spares $inst
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend loose [$inst getName] }
        set box [$inst getBBox]
        set on_site 0
        if {[dict exists $rows_at [$box yMin]]} {
            foreach row [dict get $rows_at [$box yMin]] {
                lassign $row low high orient step
                if {[$box xMin] >= $low && [$box xMax] <= $high && ([$box xMin] - $low) % $step == 0 && [$inst getOrient] eq $orient} { set on_site 1 }
            }
        }
        if {!$on_site} { lappend off_site [$inst getName] }
    }
}
verdict "spares fixed" [expr {[llength $spares] > 0 && ![llength $loose]}] "[llength $spares] spare cells, [llength $loose] not fixed [lrange $loose 0 2]"
verdict "spares on row sites" [expr {[llength $spares] > 0 && ![llength $off_site]}] "[llength $off_site] off a site or its row's orientation [lrange $off_site 0 2]"

# Check that each cluster stays together
set spread {}
dict for {id members} $clusters {
    set low_x [tcl::mathfunc::min {*}[lmap inst $members { [$inst getBBox] xMin }]]
    set high_x [tcl::mathfunc::max {*}[lmap inst $members { [$inst getBBox] xMax }]]
    set low_y [tcl::mathfunc::min {*}[lmap inst $members { [$inst getBBox] yMin }]]
    set high_y [tcl::mathfunc::max {*}[lmap inst $members { [$inst getBBox] yMax }]]
    if {[um [expr {$high_x - $low_x}]] > $spare_cluster_span || [um [expr {$high_y - $low_y}]] > $spare_cluster_span} { lappend spread $id }
}
verdict "spare clusters compact" [expr {![llength $spread]}] "[llength $spread] clusters wider or taller than $spare_cluster_span um [lrange $spread 0 2]"

# Check the clearances of the spares
# No spare stands in the keep-out or on a macro, within spare_pin_clearance of a macro's pin edge, or within
# spare_gate_clearance of an SRAM clock gate.
set in_keepout 0
set too_close {}
set pin_edge [expr {round($spare_pin_clearance * [$block getDbUnitsPerMicron])}]
set gate_gap [expr {round($spare_gate_clearance * [$block getDbUnitsPerMicron])}]
set keep_clear {}
foreach inst [concat $owner_macros $park_macros $counter_macros] {
    set box [$inst getBBox]
    lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    lappend keep_clear [list [expr {$edge - $pin_edge}] [$box yMin] [expr {$edge + $pin_edge}] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![string match ICGx8DC* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend keep_clear [list [expr {[$box xMin] - $gate_gap}] [expr {[$box yMin] - $gate_gap}] [expr {[$box xMax] + $gate_gap}] [expr {[$box yMax] + $gate_gap}]]
}
proc box_overlaps {box low_x low_y high_x high_y} {
    expr {[$box xMin] < $high_x && [$box xMax] > $low_x && [$box yMin] < $high_y && [$box yMax] > $low_y}
}
foreach inst $spares {
    set box [$inst getBBox]
    if {[box_overlaps $box [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]} { incr in_keepout }
    foreach area $keep_clear {
        if {[box_overlaps $box {*}$area]} {
            lappend too_close [$inst getName]
            break
        }
    }
}
verdict "spares outside the keep-out" [expr {$in_keepout == 0}] "$in_keepout spare cells inside"
verdict "spares clear of macros, pin edges and SRAM clock gates" [expr {![llength $too_close]}] \
    "[llength $too_close] within $spare_pin_clearance um of a pin edge or $spare_gate_clearance um of a gate [lrange $too_close 0 2]"

# Find the driver of a net: an output pin or a port
proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Walk back through buffers and inverters to the source of a net
# Returns the port name, or the instance and pin that drive the net.
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [list port [$driver getName]] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return [list pin $inst [[$driver getMTerm] getName]] }
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set net [$input getNet]
    }
    return ""
}

# Walk forward through buffers and inverters to the loads of a net
proc net_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] && [llength $sinks] < 64} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } else {
                lappend sinks [list pin $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Check the tie connections
# Every input of a spare gate and every spare flop's D is on a tie cell of its own cluster, a flop's D on a low
# tie, and no tie cell has more than spare_tie_limit loads.
set untied {}
set worst_loads 0
set worst_tie ""
dict for {id members} $clusters {
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            set net [$output getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads > $worst_loads} {
                set worst_loads $loads
                set worst_tie [$inst getName]
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin ne "D"} continue
            set source [net_driver [$iterm getNet]]
            set ok 0
            if {$source ne "" && ![string match *dbBTerm* $source]} {
                set tie [$source getInst]
                set tie_master [[$tie getMaster] getName]
                if {[string match spare_${id}_* [$tie getName]] && [string match TIE* $tie_master]} {
                    set ok [expr {$pin ne "D" || [string match TIELO* $tie_master]}]
                }
            }
            if {!$ok} { lappend untied "[$inst getName]/$pin" }
        }
    }
}
verdict "spare inputs on their own ties" [expr {[llength $spares] > 0 && ![llength $untied]}] "[llength $untied] inputs elsewhere [lrange $untied 0 2]"
verdict "spare tie loads" [expr {$worst_tie ne "" && $worst_loads <= $spare_tie_limit}] "at most $worst_loads on $worst_tie, limit $spare_tie_limit"

# Check that spare gate outputs are open
# A spare flop's QN is in its scan chain, so flops are checked with the chains below.
set driven {}
foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] || [string match SDFH* $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { lappend driven [$inst getName] }
    }
}
verdict "spare gate outputs open" [expr {[llength $spares] > 0 && ![llength $driven]}] "[llength $driven] outputs with loads [lrange $driven 0 2]"

# Check the spare flops
# Each takes its clock from the core_clk port through buffers and inverters only, so it is on the ungated tree,
# its scan enable from scan_en, its SI from a chain, and its QN only into a chain.
set flops 0
set bad_flops {}
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    set clock [net_source [[$inst findITerm CLK] getNet]]
    set enable [net_source [[$inst findITerm SE] getNet]]
    set scan_input [net_source [[$inst findITerm SI] getNet]]
    set ok [expr {$clock eq [list port core_clk] && $enable eq [list port scan_en]}]
    if {!([lindex $scan_input 0] eq "port" && [string match scan_in* [lindex $scan_input 1]]) &&
        !([lindex $scan_input 0] eq "pin" && [string match SDFH* [[[lindex $scan_input 1] getMaster] getName]] && [lindex $scan_input 2] eq "QN")} {
        set ok 0
    }
    set sinks [net_sinks [[$inst findITerm QN] getNet]]
    if {[llength $sinks] != 1} { set ok 0 }
    foreach sink $sinks {
        if {!([lindex $sink 0] eq "port" && [string match scan_out* [lindex $sink 1]]) &&
            !([lindex $sink 0] eq "pin" && [string match SDFH* [[[lindex $sink 1] getMaster] getName]] && [lindex $sink 2] eq "SI")} {
            set ok 0
        }
    }
    if {!$ok} { lappend bad_flops [$inst getName] }
}
verdict "spare flops in chains on the ungated clock" [expr {$flops > 0 && ![llength $bad_flops]}] \
    "$flops spare flops, [llength $bad_flops] off core_clk, scan_en or a chain [lrange $bad_flops 0 2]"

# Check the reach of the spares
# Distances are Manhattan, from each placement site to the nearest spare cell. Each row height of the core is
# swept once: every site takes the vertical gap to each spare cell over it, and two passes along the row add the
# horizontal gap. A site next to a spare then reads one site width more than its true gap.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set origin_x [$core xMin]
set site_count [expr {([$core xMax] - $origin_x) / $site_width}]
set reach_limit [expr {round($spare_reach * [$block getDbUnitsPerMicron])}]
set far [expr {4 * $reach_limit}]
set boxes [lmap inst $spares {
    set box [$inst getBBox]
    list [expr {([$box xMin] - $origin_x) / $site_width}] [expr {([$box xMax] - $origin_x + $site_width - 1) / $site_width}] [$box yMin] [$box yMax]
}]
proc sweep_row {y boxes} {
    global site_count site_width row_height far
    set distance [lrepeat $site_count $far]
    foreach box $boxes {
        lassign $box first last low high
        set gap [expr {max(0, $low - ($y + $row_height), $y - $high)}]
        if {$gap >= $far} continue
        for {set index $first} {$index < $last} {incr index} {
            if {$gap < [lindex $distance $index]} { lset distance $index $gap }
        }
    }
    for {set index 1} {$index < $site_count} {incr index} {
        set step [expr {[lindex $distance $index-1] + $site_width}]
        if {$step < [lindex $distance $index]} { lset distance $index $step }
    }
    for {set index [expr {$site_count - 2}]} {$index >= 0} {incr index -1} {
        set step [expr {[lindex $distance $index+1] + $site_width}]
        if {$step < [lindex $distance $index]} { lset distance $index $step }
    }
    return $distance
}
set worst 0
set worst_at ""
set beyond 0
set site_total 0
dict for {y rows} $rows_at {
    set distance [sweep_row $y $boxes]
    foreach row $rows {
        lassign $row low high
        for {set index [expr {($low - $origin_x) / $site_width}]} {$index < ($high - $origin_x) / $site_width} {incr index} {
            set value [lindex $distance $index]
            incr site_total
            if {$value > $reach_limit} { incr beyond }
            if {$value > $worst} {
                set worst $value
                set worst_at [format "x %.2f y %.2f" [um [expr {$origin_x + $index * $site_width}]] [um $y]]
            }
        }
    }
}
verdict "spare reach" [expr {[llength $spares] > 0 && $beyond == 0}] \
    [format "%d of %d sites beyond %.0f um, farthest %.2f um at %s" $beyond $site_total $spare_reach [um $worst] $worst_at]

puts "check: $failures failed"
exit [expr {$failures > 0}]
