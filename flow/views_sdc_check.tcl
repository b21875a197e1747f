# Standalone constraints against the block's own

# Scripts get no arguments, so the mode, the corner, the work folder and any other constraints file come from the
# environment.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set work_dir $::env(VIEWS_WORK)
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "build/views/plb_${mode}_$corner.sdc"}]
source flow/settings.tcl
source flow/views_read.tcl
set_thread_count $::env(VIEWS_THREADS)
set name [file tail $sdc]
set failures 0

# Report a failed comparison
proc fail {message} {
    puts "views: FAIL  $message"
    incr ::failures
}

# Read the block's figures and the standalone constraints
if {[catch {read_own_figures $work_dir/own_${mode}_$corner.txt} own]} {
    puts "views: FAIL  no figures of the block's own constraints: $own"
    exit 1
}
if {![file exists $sdc]} {
    puts "views: FAIL  $sdc is missing"
    exit 1
}
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $text]} { fail "$name sources a file" }
read_released_block $corner
read_sdc $sdc

# Compare the worst slacks and the design rules
# Both sessions read the same netlist and parasitics, so the figures must agree to 0.1 ps.
set tolerance 0.1
set figures [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    transition [sta::max_slew_check_slack] fanout [sta::max_fanout_check_slack]]
foreach {figure unit} {setup " ps" hold " ps" transition " ps" fanout ""} {
    set value [dict get $figures $figure]
    set reference [dict get $own $figure]
    set line [format "%s %s %.3f%s, block's own %.3f%s" $name $figure $value $unit $reference $unit]
    if {abs($value - $reference) > $tolerance} {
        fail $line
    } else {
        puts "views: $line"
    }
}

# Compare every port
# Inputs must agree to 0.1 ps. An output delay with a reference pin earns the reconvergence credit of the clock
# path that the launching register shares with the reference register, which no plain number can give, so an
# output, and a clock port through which output paths start, may only lose slack here.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set input_count 0
set output_count 0
set clock_count 0
set largest_loss 0.0
set port_failures {}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {![dict exists $own ports $port_name]} {
        fail "$port_name has no figures of the block's own constraints"
        continue
    }
    lassign [dict get $own ports $port_name] direction own_setup own_hold
    if {$port_name in $clock_ports} { set direction clock }
    foreach side {setup hold} value [list [get_property $port slack_max] [get_property $port slack_min]] \
        reference [list $own_setup $own_hold] {
        if {$value eq $reference} continue
        if {![string is double -strict $value] || ![string is double -strict $reference]} {
            lappend port_failures "$port_name $side slack $value, block's own $reference"
            continue
        }
        set loss [expr {$reference - $value}]
        if {$direction eq "input" && abs($loss) > $tolerance} {
            lappend port_failures [format "%s %s slack %.3f ps, block's own %.3f ps" $port_name $side $value $reference]
        } elseif {$direction ne "input" && $loss < -$tolerance} {
            lappend port_failures [format "%s %s slack %.3f ps, better than the block's own %.3f ps" $port_name $side \
                $value $reference]
        }
        if {$direction ne "input"} { set largest_loss [expr {max($largest_loss, $loss)}] }
    }
    incr ${direction}_count
}
foreach message [lrange $port_failures 0 4] { fail $message }
if {[llength $port_failures] > 5} { fail "[expr {[llength $port_failures] - 5}] more port slacks differ" }
puts [format "views: %s gives %d inputs their own slack, and %d outputs and %d clocks up to %.3f ps less" $name \
    $input_count $output_count $clock_count $largest_loss]

if {$failures} {
    puts "views: $failures failed"
    exit 1
}
puts "views: $name agrees with the block's constraints at [string toupper $corner]"
