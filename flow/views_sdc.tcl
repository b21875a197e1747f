# Standalone constraints of one mode and corner

# Scripts get no arguments, so the mode, the corner and the work folder come from the environment.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set work_dir $::env(VIEWS_WORK)
source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set views_dir build/views
file mkdir $work_dir

# Read the released block at this corner only
source flow/views_read.tcl
read_released_block $corner

# Time with the block's own constraints
set clock_tree_built 1
set plb_corner $corner
read_sdc constraints/plb_$mode.sdc
set_propagated_clock [all_clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "views: %s at %s with the block's constraints: setup %.3f ps, hold %.3f ps" $mode $corner $setup $hold]

# Record the block's own figures
# Each port gets its worst setup and hold slack and its latest and earliest arrival, for the checks of the
# standalone constraints and of the timing models.
set figures [open $work_dir/own_${mode}_$corner.txt w]
puts $figures [list setup $setup]
puts $figures [list hold $hold]
puts $figures [list transition [sta::max_slew_check_slack]]
puts $figures [list fanout [sta::max_fanout_check_slack]]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set latest [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
    set earliest [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
    puts $figures [list port $name [get_property $port direction] [get_property $port slack_max] \
        [get_property $port slack_min] $latest $earliest]
}
close $figures

# Find the register at the mean arrival of each clock
# The port budgets count from its clock pin, which the standalone constraints name as the reference pin. A plain
# number in its place would lose the credit for the clock path that an output's launching register shares with it.
set arrivals [dict create]
set references [dict create]
foreach clock [lsort [lmap object [all_clocks] { get_full_name $object }]] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        puts "views: FAIL  $clock has no register at its mean arrival: $words"
        exit 1
    }
    set reference [lindex $words end]
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    dict set arrivals $clock [list $early $late]
    dict set references $clock [get_full_name $reference]
    puts [format "views: %s arrives at %.3f ps early and %.3f ps late at %s" $clock $early $late \
        [get_full_name $reference]]
}

# Report a line that the standalone constraints cannot carry
proc refuse {path command} {
    puts "views: FAIL  [file tail $path] has a command that the standalone constraints cannot carry: $command"
    exit 1
}

# Resolve a port delay to its clock and reference pin
proc resolve_delay {command path} {
    global references offset_clocks
    if {![regexp {^set_(input|output)_delay\s} $command]} { refuse $path $command }
    while {[regexp -indices {\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)} $command span name_span side_span value_span]} {
        set name [string range $command {*}$name_span]
        set side [string range $command {*}$side_span]
        set value [string range $command {*}$value_span]
        if {![dict exists $offset_clocks $name]} { refuse $path $command }
        set clock [dict get $offset_clocks $name]
        set command [string replace $command [lindex $span 0] [lindex $span 1] \
            [format "-clock %s -reference_pin \[get_pins {%s}\] -%s %s" $clock [dict get $references $clock] $side $value]]
    }
    return $command
}

# Copy one constraints file, its sourced files inline
# Comments above a dropped line go with it, and the title of a sourced file is left out. The object lists that the
# block's files keep in variables are written in place.
set sdc_commands {set_units create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
    set_input_delay set_output_delay set_max_delay set_false_path set_timing_derate set_max_transition
    set_max_fanout}
proc copy_constraints {path {grade_file 0}} {
    global corner lines pending object_lists offset_clocks propagated sdc_commands
    set channel [open $path]
    set text [read $channel]
    close $channel
    set first 1
    set after_title 0
    set command ""
    foreach line [split $text \n] {
        append command $line
        if {![info complete $command]} {
            append command \n
            continue
        }
        set line [string trimright $command]
        set command ""

        # Title and comments
        if {$first} {
            set first 0
            if {$grade_file} {
                regsub {, written by .*$} $line "" line
                lappend lines "" $line
                set after_title 1
            }
            continue
        }
        if {$after_title} {
            set after_title 0
            if {$line eq ""} continue
        }
        if {$line eq ""} {
            if {[llength $pending]} { lappend lines {*}$pending }
            set pending {}
            lappend lines ""
            continue
        }
        if {[string index [string trimleft $line] 0] eq "#"} {
            lappend pending $line
            continue
        }
        regexp {^\s*(\S+)} $line -> word

        # Sourced files
        if {$word eq "source"} {
            set target [lindex [regexp -inline {^\s*source\s+(\S+)\s*$} $line] 1]
            if {$target eq "constraints/plb_period.sdc"} {
                set pending {}
                uplevel #0 [list source $target]
            } elseif {[string match constraints/*.sdc $target]} {
                lappend lines {*}$pending
                set pending {}
                copy_constraints $target
            } elseif {$target in {build/grade/derate_$grade_corner.tcl build/grade/rules.tcl}} {
                set pending {}
                copy_constraints [string map [list {$grade_corner} $corner] $target] 1
            } elseif {$target eq "/opt/signoff/sdc.tcl"} {
                set pending {}
            } else {
                refuse $path $line
            }
            continue
        }

        # Variables and the pick of the grade corner
        if {$word eq "set"} {
            if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
                dict set offset_clocks $name $clock
            } elseif {[regexp {^\s*set\s+(\w+)\s+(\[get_(?:ports|clocks|pins)\s.*\])\s*$} $line -> name objects]} {
                dict set object_lists $name $objects
            } elseif {[regexp {^\s*set\s+grade_corner\s+\w+\s*$} $line]} {
                set pending {}
            } else {
                refuse $path $line
            }
            continue
        }
        if {$word eq "if" && [string match {*set grade_corner*} $line]} {
            set pending {}
            continue
        }
        if {$word ni $sdc_commands} { refuse $path $line }

        # Propagate the clocks once they are defined
        if {!$propagated && $word ni {set_units create_clock set_clock_uncertainty}} {
            set propagated 1
            lappend lines "# Propagate the routed clock trees" \
                "# The port delays hold the insertion delay of the block's trees, so the clocks must be propagated." \
                "set_propagated_clock \[all_clocks\]" ""
        }

        # Constraint commands
        if {[string first "{*}" $line] >= 0} { set line [resolve_delay $line $path] }
        foreach name [lsort -decreasing [dict keys $object_lists]] {
            set line [string map [list "\$$name" [dict get $object_lists $name]] $line]
        }
        foreach name {core_period crossing_bound} {
            if {[info exists ::$name]} { set line [string map [list "\$$name" [set ::$name]] $line] }
        }
        set bare [regsub -all {\[get_pins \{[^\}]*\}\]} $line {}]
        if {[string first "\$" $bare] >= 0 || [string first "{*}" $bare] >= 0} { refuse $path $line }
        lappend lines {*}$pending $line
        set pending {}
    }
    if {$command ne ""} { refuse $path $command }
}

# Write the standalone constraints
set mode_title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set corner_tag [string toupper $corner]
set lines [list "# Twinspot-PLB $mode_title at $corner_tag, written by flow/views_sdc.tcl" ""]
set pending {}
set object_lists [dict create]
set offset_clocks [dict create]
set propagated 0
copy_constraints constraints/plb_$mode.sdc

# Note the reference registers above the port delays
set note [list "# Count port delays from the mean clock arrival" \
    "# Each budget counts from the clock pin of a register at the mean arrival of its clock, named as the reference" \
    "# pin, so that the timer credits the clock path that the port's register shares with it. At the chip's clock" \
    "# port the reference arrives as follows."]
dict for {clock times} $arrivals {
    lappend note [format "# %s at %s: %.3f ps early and %.3f ps late at %s." $clock [dict get $references $clock] \
        {*}$times $corner_tag]
}
set first_delay [lsearch -regexp $lines {^set_(input|output)_delay }]
set at [expr {$first_delay - 1}]
while {$at > 0 && [string index [lindex $lines $at] 0] eq "#"} { incr at -1 }
set lines [linsert $lines $at "" {*}$note]

# Squeeze blank lines
set text ""
set previous ""
foreach line $lines {
    if {$line eq "" && $previous eq ""} continue
    append text $line \n
    set previous $line
}
set text [string trimright $text]\n
if {[regexp -line {^\s*source\s} $text]} {
    puts "views: FAIL  the standalone constraints still source a file"
    exit 1
}
set sdc plb_${mode}_$corner.sdc
set channel [open $views_dir/$sdc w]
puts -nonewline $channel $text
close $channel
puts "views: $sdc written with [regexp -all -line {^set_(input|output)_delay } $text] port delays"
