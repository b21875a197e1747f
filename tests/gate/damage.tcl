# Damaged copies of the finished layout

set damage $::env(GATE_DAMAGE)
set stage_name gate_$damage
set stage_input 8_finish
set clock_tree_built 1
source flow/open_design.tcl

set block [ord::get_db_block]
set ready_net [[$block findBTerm rx0_ready] getNet]
set driver ""
foreach iterm [$ready_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}

switch $damage {
    macro {
        # Turn one SRAM upside down in its place
        set inst [$block findInst u_lane1.u_table.u_ram0.u_macro]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "damage: [$inst getName] turned to [$inst getOrient]"
    }
    supply {
        # Cut the power pin of one cell
        [$driver findITerm VDD] disconnect
        puts "damage: [$driver getName]/VDD cut from VDD"
    }
    open {
        # Remove the wires of one net
        odb::dbWire_destroy [$ready_net getWire]
        puts "damage: wires of [$ready_net getName] removed"
    }
    short {
        # Run a stub of one net across its neighbours
        set box [$driver getBBox]
        set layer [[ord::get_db_tech] findLayer M3]
        set grid [$block findTrackGrid $layer]
        lassign [$grid getGridPatternX 0] origin count step
        set x [expr {$origin + (([$box xMin] - $origin) / $step) * $step}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$ready_net getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x [expr {[$box yMin] - 2000}]
        $encoder addPoint $x [expr {[$box yMin] + 2000}]
        $encoder end
        puts "damage: M3 stub of [$ready_net getName] at x [ord::dbu_to_microns $x] um"
    }
    default {
        error "no damage named $damage"
    }
}

# Save the copy beside the finished layout
# Link the finished layout's parasitics to the copy, so that the timing items judge it as the original.
write_db $flow_dir/$stage_name.odb
foreach corner {ss ff} {
    file delete $flow_dir/${stage_name}_$corner.spef
    file link -symbolic $flow_dir/${stage_name}_$corner.spef ${stage_input}_$corner.spef
}
puts "damage: $flow_dir/$stage_name.odb written"
