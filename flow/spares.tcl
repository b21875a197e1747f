# Spare cell clusters

set stage_name 4_spares
set stage_input 4_global
source flow/open_design.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set dbu [$block getDbUnitsPerMicron]

# Find the macros of a row, west to east
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [[$inst getBBox] xMin] $inst] }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set owner_macros [macros_of fakeram_256x128]
set park_macros [macros_of fakeram_256x64]
set counter_macros [macros_of fakeregfile_128x64]
if {[llength $owner_macros] != 8 || [llength $park_macros] != 4 || [llength $counter_macros] != 8} {
    error "expected 8 ownership, 4 park and 8 counter macros"
}

# Measure the macro rows
proc edge_of {macros side pick} {
    tcl::mathfunc::$pick {*}[lmap inst $macros { [$inst getBBox] $side }]
}
set south_top [edge_of $owner_macros yMax max]
set park_bottom [edge_of $park_macros yMin min]
set counter_bottom [edge_of $counter_macros yMin min]
set owner_west [edge_of $owner_macros xMin min]
set owner_east [edge_of $owner_macros xMax max]
set park_west [edge_of $park_macros xMin min]
set park_east [edge_of $park_macros xMax max]
set counter_west [edge_of $counter_macros xMin min]
set counter_east [edge_of $counter_macros xMax max]

# Find the keep-out and the halos
set keepout ""
set halos {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} { error "no keep-out blockage" }

# List the standard-cell regions
# Each region is {name kind west south east north}, in database units. A channel lies between two macros whose
# pin sides face each other; a channel narrower than spare_small_channel gets small clusters.
set regions [list \
    [list band full [$core xMin] $south_top [$core xMax] $park_bottom] \
    [list west_south full [$core xMin] [$core yMin] $owner_west $south_top] \
    [list west_north full [$core xMin] $park_bottom $park_west [$core yMax]] \
    [list south_east full $owner_east [$core yMin] [$core xMax] $south_top] \
    [list north_east full $counter_east $park_bottom [$core xMax] [$core yMax]] \
    [list clock_gap full $park_east $park_bottom $counter_west [$core yMax]] \
    [list counter_strip full $counter_west $park_bottom $counter_east $counter_bottom]]
set channels {}
foreach macros [list $owner_macros $park_macros $counter_macros] {
    foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} continue
        set low [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
        set high [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
        set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        set kind [expr {$width < $spare_small_channel * $dbu ? "small" : "full"}]
        set channel [list channel_[llength $channels] $kind [[$west getBBox] xMax] $low [[$east getBBox] xMin] $high]
        lappend regions $channel
        lappend channels $channel
    }
}
puts "flow: [llength $regions] spare regions, [llength $channels] of them channels between pin sides"

# Lay out a cluster of each kind
# Cells go largest first into the row that is shortest so far, so the rows of a cluster come out nearly equal.
proc cluster_layout {mix rows} {
    set cells {}
    foreach {label master count} $mix {
        set width [[[ord::get_db] findMaster $master] getWidth]
        for {set index 0} {$index < $count} {incr index} { lappend cells [list ${label}_$index $master $width] }
    }
    set cells [lsort -integer -decreasing -index 2 [lsort -index 0 $cells]]
    set row_cells [lrepeat $rows {}]
    set row_widths [lrepeat $rows 0]
    foreach cell $cells {
        set shortest 0
        for {set row 1} {$row < $rows} {incr row} {
            if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} { set shortest $row }
        }
        lset row_cells $shortest end+1 $cell
        lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 2]}]
    }
    return [list $row_cells [tcl::mathfunc::max {*}$row_widths]]
}
foreach kind {full small} {
    lassign [cluster_layout [set spare_${kind}_mix] [set spare_${kind}_rows]] cells width
    dict set layouts $kind [dict create cells $cells width $width height [expr {[set spare_${kind}_rows] * $row_height}]]
    puts [format "flow: %s cluster %.3f x %.3f um" $kind [expr {double($width) / $dbu}] [expr {double([set spare_${kind}_rows] * $row_height) / $dbu}]]
}

# Count the clusters of a region
# A region of width W and height H gets nx by ny clusters, one at the centre of each of nx by ny equal cells, with
# the fewest clusters for which half a cell's width plus half its height, less the cluster's own half size, stays
# within the planned reach. Every site of the region is then that close to its own cluster.
proc cluster_grid {width height cluster_width cluster_height reach} {
    set best ""
    for {set nx 1} {$nx <= 200} {incr nx} {
        set spare_x [expr {max(0.0, (double($width) / $nx - $cluster_width) / 2)}]
        if {$spare_x > $reach} continue
        set cell_height [expr {2 * ($reach - $spare_x) + $cluster_height}]
        set ny [expr {max(1, int(ceil(double($height) / $cell_height)))}]
        if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} { set best [list $nx $ny] }
    }
    return $best
}

# Collect what a cluster must not overlap
# Macros, taps and the SRAM clock gates are fixed before the spares, the keep-out is blocked, and the halos are
# kept for hold buffers, apart from channels that the halos fill from side to side.
set obstacles {}
set clearance [expr {round($spare_gate_clearance * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock] || [$master getName] eq $tap_cell} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[string match ICGx8DC* [$master getName]]} {
        lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}
lappend obstacles $keepout

# Test two boxes for overlap
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

# Find the row that holds a box
proc row_for {box rows} {
    foreach row $rows {
        lassign $row low_x low_y high_x high_y
        if {[lindex $box 0] >= $low_x && [lindex $box 2] <= $high_x && [lindex $box 1] == $low_y && [lindex $box 3] == $high_y} {
            return $row
        }
    }
    return ""
}

# Offsets to try around a planned point, nearest first
set offsets {}
for {set dy -$spare_search_rows} {$dy <= $spare_search_rows} {incr dy} {
    for {set dx -$spare_search_sites} {$dx <= $spare_search_sites} {incr dx} {
        lappend offsets [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $dx $dy]
    }
}
set offsets [lsort -integer -index 0 $offsets]

# Find a free spot for a cluster near a point
# Every cell of the cluster must stand on a row's sites, clear of the obstacles and of the clusters already placed,
# and inside its own region.
proc free_spot {x y layout region avoid_halos} {
    global offsets site_width row_height core all_rows obstacles halos placed
    set width [dict get $layout width]
    set height [dict get $layout height]
    set row_count [llength [dict get $layout cells]]
    lassign $region name kind west south east north
    set origin_x [$core xMin]
    set origin_y [lindex [lindex $all_rows 0] 1]
    set base_x [expr {$origin_x + int(round(double($x - $width / 2 - $origin_x) / $site_width)) * $site_width}]
    set base_y [expr {$origin_y + int(round(double($y - $height / 2 - $origin_y) / $row_height)) * $row_height}]
    set reach [expr {$width + ($::spare_search_sites + 1) * $site_width + ($::spare_search_rows + $row_count) * $row_height}]
    set near_box [list [expr {$base_x - $reach}] [expr {$base_y - $reach}] [expr {$base_x + $width + $reach}] [expr {$base_y + $height + $reach}]]
    set near [lmap box [concat $obstacles $placed [expr {$avoid_halos ? $halos : {}}]] { expr {[overlaps $box $near_box] ? $box : [continue]} }]
    set near_rows [lmap row $all_rows { expr {[overlaps $row $near_box] ? $row : [continue]} }]
    foreach offset $offsets {
        lassign $offset cost dx dy
        set low_x [expr {$base_x + $dx * $site_width}]
        set low_y [expr {$base_y + $dy * $row_height}]
        set box [list $low_x $low_y [expr {$low_x + $width}] [expr {$low_y + $height}]]
        if {$low_x < $west || $low_y < $south || $low_x + $width > $east || $low_y + $height > $north} continue
        set clear 1
        foreach other $near {
            if {[overlaps $box $other]} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set orients {}
        for {set row 0} {$row < $row_count} {incr row} {
            set row_box [list $low_x [expr {$low_y + $row * $row_height}] [expr {$low_x + $width}] [expr {$low_y + ($row + 1) * $row_height}]]
            set found [row_for $row_box $near_rows]
            if {$found eq ""} {
                set clear 0
                break
            }
            lappend orients [lindex $found 4]
        }
        if {$clear} { return [list $low_x $low_y $orients] }
    }
    return ""
}
set all_rows [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]
}]]

# Find the nets that spare flops join
# Spare flops sit on the ungated core clock and on the scan enable of the other scan flops, and are stitched by
# location with them.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable_net ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable_net [[$inst findITerm SE] getNet]
        break
    }
}
if {$scan_enable_net eq "NULL" || $scan_enable_net eq ""} { error "no scan enable net on the scan flops" }

# Build one cluster
# Each input goes to a tie cell of its own cluster, taken in turn, and each flop's D to a low tie. Outputs stay
# open, apart from the flops' QN, which stitching takes into a chain. Gates and ties are dont_touch so that
# repair neither removes, sizes nor reuses them; flops stay free for the tree builder.
proc build_cluster {id kind low_x low_y orients} {
    global block db row_height clock_net scan_enable_net layouts spare_tie_limit
    set name [format "spare_%02d" $id]
    set instances {}
    set row 0
    foreach cells [dict get $layouts $kind cells] {
        set x $low_x
        foreach cell $cells {
            lassign $cell label master width
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$label]
            $inst setOrient [lindex $orients $row]
            $inst setLocation $x [expr {$low_y + $row * $row_height}]
            $inst setPlacementStatus FIRM
            lappend instances $inst
            set x [expr {$x + $width}]
        }
        incr row
    }

    # Tie the inputs
    set low_ties {}
    set all_ties {}
    foreach inst $instances {
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [odb::dbNet_create $block [$inst getName]_net]
        $output connect $net
        lappend all_ties $net
        if {[string match TIELO* $master]} { lappend low_ties $net }
    }
    set turn 0
    set low_turn 0
    foreach inst $instances {
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} continue
        if {[string match SDFH* $master]} {
            [$inst findITerm D] connect [lindex $low_ties [expr {$low_turn % [llength $low_ties]}]]
            incr low_turn
            [$inst findITerm SE] connect $scan_enable_net
            [$inst findITerm CLK] connect $clock_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [lindex $all_ties [expr {$turn % [llength $all_ties]}]]
            incr turn
        }
        $inst setDoNotTouch 1
    }
    foreach net $all_ties {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $spare_tie_limit} { error "$name: tie net [$net getName] has $loads loads" }
        $net setDoNotTouch 1
        [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst] setDoNotTouch 1
    }
    return [llength $instances]
}

# Place the clusters region by region
set placed {}
set cluster_id 0
set counts [dict create full 0 small 0]
set spare_cells 0
set reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]
file mkdir $flow_dir
set region_table [open $flow_dir/${stage_name}_regions.tsv w]
puts $region_table "region\tkind\twest\tsouth\teast\tnorth\tcolumns\trows"
foreach region $regions {
    lassign $region name kind west south east north
    set layout [dict get $layouts $kind]
    lassign [cluster_grid [expr {$east - $west}] [expr {$north - $south}] [dict get $layout width] [dict get $layout height] $reach] nx ny

    # Keep channel clusters off the pin edges
    set area $region
    if {[string match channel_* $name]} {
        set edge [expr {round($spare_pin_clearance * $dbu)}]
        set area [list $name $kind [expr {$west + $edge}] $south [expr {$east - $edge}] $north]
    }
    set avoid_halos [expr {$kind eq "full"}]
    set skipped 0
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            set x [expr {$west + ($east - $west) * ($i + 0.5) / $nx}]
            set y [expr {$south + ($north - $south) * ($j + 0.5) / $ny}]

            # Leave out a cell that lies in the keep-out, and move a point in the keep-out to its nearer side
            lassign $keepout keep_west keep_south keep_east keep_north
            set cell_west [expr {$west + ($east - $west) * $i / $nx}]
            set cell_east [expr {$west + ($east - $west) * ($i + 1) / $nx}]
            set cell_south [expr {$south + ($north - $south) * $j / $ny}]
            set cell_north [expr {$south + ($north - $south) * ($j + 1) / $ny}]
            if {$cell_west >= $keep_west && $cell_east <= $keep_east && $cell_south >= $keep_south && $cell_north <= $keep_north} {
                incr skipped
                continue
            }
            set half [expr {[dict get $layout width] / 2 + $spare_keepout_gap * $dbu}]
            if {$x > $keep_west - $half && $x < $keep_east + $half && $y > $keep_south && $y < $keep_north} {
                set x [expr {$x - $keep_west < $keep_east - $x ? $keep_west - $half : $keep_east + $half}]
            }
            set spot [free_spot $x $y $layout $area $avoid_halos]
            if {$spot eq ""} { error "no free spot for a $kind spare cluster near [expr {$x / $dbu}] [expr {$y / $dbu}] in $name" }
            lassign $spot low_x low_y orients
            incr spare_cells [build_cluster $cluster_id $kind $low_x $low_y $orients]
            lappend placed [list $low_x $low_y [expr {$low_x + [dict get $layout width]}] [expr {$low_y + [dict get $layout height]}]]
            dict incr counts $kind
            incr cluster_id
        }
    }
    puts [format "flow: spares %s %.1f x %.1f um, %d x %d %s clusters, %d of them in the keep-out left out" $name \
        [expr {double($east - $west) / $dbu}] [expr {double($north - $south) / $dbu}] $nx $ny $kind $skipped]
    puts $region_table [join [list $name $kind {*}[lmap value [list $west $south $east $north] { format %.3f [expr {double($value) / $dbu}] }] $nx $ny] \t]
}
close $region_table
puts "flow: $cluster_id spare clusters ([dict get $counts full] full, [dict get $counts small] small), $spare_cells cells"
if {[dict get $counts full] != $spare_full_clusters || [dict get $counts small] != $spare_small_clusters} {
    error "the plan has $spare_full_clusters full and $spare_small_clusters small spare clusters"
}

# Connect supplies
global_connect

source flow/save_stage.tcl
