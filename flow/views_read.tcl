# Timing sessions of the released block

# Read the kit's Liberty of one corner, the macros' views included
proc read_corner_liberty {corner} {
    set channel [open $::grade_dir/liberty_$corner.txt]
    foreach library [split [string trim [read $channel]] \n] { read_liberty $library }
    close $channel
}

# Read the released netlist and the parasitics of one corner
proc read_released_block {corner} {
    read_corner_liberty $corner
    read_verilog build/views/plb.v
    link_design plb
    read_spef build/views/plb_$corner.spef
}

# Read the figures of a session with the block's own constraints
# Each line is a list: a figure and its value, or a port with its direction, its setup and hold slack and its
# latest and earliest arrival.
proc read_own_figures {path} {
    if {![file exists $path]} { error "$path is missing" }
    set figures [dict create]
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
        if {[lindex $line 0] eq "port"} {
            dict set figures ports [lindex $line 1] [lrange $line 2 end]
        } else {
            dict set figures {*}$line
        }
    }
    close $channel
    return $figures
}
