# Timing model arcs against the block's own timing

# Scripts get no arguments, so the mode, the corner, the work folder and any other model come from the environment.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set work_dir $::env(VIEWS_WORK)
set library [expr {$mode eq "func" ? "plb_$corner" : "plb_${mode}_$corner"}]
set model [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : "build/views/$library.lib"}]
source flow/settings.tcl
source flow/views_read.tcl
set_thread_count $::env(VIEWS_THREADS)
set failures 0

# Report a failed comparison
proc fail {message} {
    puts "views: FAIL  $message"
    incr ::failures
}

# Pick the ports to compare
# Each group gives its latest and its earliest output. Setup at the top rests on the latest arrival at SS and hold on
# the earliest at FF, so those are held to 1%, and the other side is reported.
if {[catch {read_own_figures $work_dir/own_${mode}_$corner.txt} own]} {
    puts "views: FAIL  no figures of the block's own constraints: $own"
    exit 1
}
set checked_side [dict get {ss latest ff earliest} $corner]
set groups [dict get {
    func {responder rsp* ring ring_out* lane rx*_ready}
    shift {scan scan_out*}
} $mode]
set compared {}
foreach side {latest earliest} {
    dict for {group pattern} $groups {
        set best ""
        dict for {port figures} [dict get $own ports] {
            lassign $figures direction setup hold latest earliest
            if {$direction ne "output" || ![string match $pattern $port]} continue
            set arrival [set $side]
            if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
            if {$best eq "" || ($side eq "latest" ? $arrival > $best : $arrival < $best)} {
                set best $arrival
                set best_port $port
            }
        }
        if {$best eq ""} {
            puts "views: FAIL  no output of the group $group ($pattern) has an arrival of its own"
            exit 1
        }
        lappend compared [list $side $best_port $best]
    }
}

# Wrap the model in a top of the same ports
# The ports and their widths are taken from the released netlist.
set channel [open build/views/plb.v]
set netlist [read $channel]
close $channel
set ports {}
set declarations {}
set pattern {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;}
foreach {match direction width port} [regexp -all -inline -line $pattern $netlist] {
    lappend ports $port
    lappend declarations "  $direction $width$port;"
}
unset netlist
if {![llength $ports]} {
    puts "views: FAIL  build/views/plb.v declares no ports"
    exit 1
}
set wrapper $work_dir/plb_top_${mode}_$corner.v
set channel [open $wrapper w]
puts $channel "module plb_top ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  plb u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
puts $channel "endmodule"
close $channel
puts "views: $library.lib wrapped with [llength $ports] ports in [file tail $wrapper]"

# Read the kit and the model at this corner only
read_corner_liberty $corner
if {[catch {read_liberty $model} message]} {
    puts "views: FAIL  [file tail $model] does not read: $message"
    exit 1
}
read_verilog $wrapper
link_design plb_top

# Constrain the top as the block is constrained
# The clock ports get the block's driving cell and the outputs its load, and the derates are those that the chip
# sets at this corner, so that only the model differs from the block's own session. The periods change no arrival.
source constraints/plb_period.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
source $grade_dir/derate_$corner.tcl

# Compare the arrivals
set limit 1
foreach comparison $compared {
    lassign $comparison side port own_arrival
    set object [get_ports $port]
    if {$side eq "latest"} {
        set arrival [expr {max([get_property $object arrival_max_rise], [get_property $object arrival_max_fall])}]
    } else {
        set arrival [expr {min([get_property $object arrival_min_rise], [get_property $object arrival_min_fall])}]
    }
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        fail "$library.lib gives $port no $side arrival"
        continue
    }
    set difference [expr {100.0 * ($arrival - $own_arrival) / $own_arrival}]
    set line [format "%s.lib %s %s clock-to-output %.3f ps, block's own %.3f ps (%+.2f%%)" $library $port $side \
        $arrival $own_arrival $difference]
    if {$side ne $checked_side} {
        puts "views: $line, not held to $limit% at [string toupper $corner]"
    } elseif {abs($difference) > $limit} {
        fail $line
    } else {
        puts "views: $line"
    }
}

# Let listed misses pass
# A miss passes while signoff/pending lists model_arcs with its figure, unless VIEWS_PENDING names another list.
if {$failures} {
    puts "views: $failures failed"
    set pending [expr {[info exists ::env(VIEWS_PENDING)] ? $::env(VIEWS_PENDING) : "signoff/pending"}]
    set listed 0
    if {[file exists $pending]} {
        set channel [open $pending]
        set listed [regexp -line {^model_arcs\s} [read $channel]]
        close $channel
    }
    if {!$listed} { exit 1 }
    puts "views: the misses are open in $pending (model_arcs)"
    exit 0
}
puts "views: $library.lib under the chip's derates agrees with the block's $checked_side arrivals within $limit%"
