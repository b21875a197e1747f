# Router-specific steps of the functional ECO

# Take on a new netlist in the routed layout
# Registers, macros and ports get the signals of the new netlist, and every cell that still serves stays, so only
# the changed logic comes in. New cells get a place nearby, not a legal one.
proc take_new_netlist {netlist} {
    return [update_netlist $netlist]
}
