# Scan stitching and repair

set stage_name 4_place
set stage_input 4_spares
source flow/open_design.tcl

set block [ord::get_db_block]

# Find the port that clocks a pin
# The walk runs back through clock gates and buffers to the clock port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set source [[$driver getInst] findITerm CLK]
        if {$source eq "NULL"} { set source [[$driver getInst] findITerm A] }
        if {$source eq "NULL"} { return "" }
        set net [$source getNet]
    }
    return ""
}

# Sort scan flops by clock
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}
puts "flow: [llength [dict get $domains core_clk]] core_clk and [llength [dict get $domains ring_clk]] ring_clk scan flops"

# Order one chain by location
# Each chain is a strip of the die, walked up its west half and down its east half, so both ends lie at the south edge.
proc chain_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set up [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    return [lmap flop [concat $up $down] { lindex $flop 0 }]
}

# Connect a port to its net
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Give an output pin a net
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Drive a scan output from the chain
# The netlist ties scan_out low, so the tie and its buffers are removed once nothing else reads them.
proc drive_scan_out {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} break
        set driver ""
        foreach iterm [$old getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        odb::dbNet_destroy $old
        if {$driver eq ""} break
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        set old $next
    }
}

# Split flops into chains
proc stitch {flops first count} {
    set flops [lsort -integer -index 1 $flops]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        set members [chain_order [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [output_net [$inst findITerm QN] "scan_chain${index}_[$inst getName]"]
        }
        drive_scan_out "scan_out\[$index\]" $previous
        puts "flow: chain $index has [llength $members] flops"
    }
}

# Stitch the chains
stitch [dict get $domains core_clk] 0 $core_chains
stitch [dict get $domains ring_clk] $ring_chain 1

# Place each register clock gate at the centre of its registers
# The placer pulls a gate toward its enable logic, and a pool FIFO's gate came to stand 50 to 70 um from its
# registers. The root buffer of the gated tree then stands at the gate, and its long wire to the leaves broke the
# 75 ps clock transition after routing.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set register_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set macro_pins [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
    if {[llength $macro_pins] == 0} { lappend register_gates $inst }
}
foreach inst $register_gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} continue
    set y [expr {int(round(double($sum_y / $count - [$core yMin]) / $row_height)) * $row_height + [$core yMin]}]
    $inst setLocation [expr {$sum_x / $count}] $y
}
puts "flow: [llength $register_gates] register clock gates placed among their registers"

# Repair slew, load and fanout
estimate_parasitics -placement
free_test_inputs
repair_design_rules $repair_slew_margin $repair_cap_margin
hold_test_inputs

# Repair setup on the placed wires
repair_timing -setup -setup_margin $repair_setup_margin

# Legalize
detailed_placement
check_placement -verbose

source flow/save_stage.tcl
