# Global placement

set stage_name 4_global
set stage_input 3_scan
source flow/open_design.tcl

set block [ord::get_db_block]

# Buffer the ports
buffer_ports -inputs -outputs

# Keep the input buffers
# Later repairs may take an input buffer out, and the port would then meet logic directly. The scan ports are
# left free, since stitching connects them to the chains, and output buffers stay free to be sized.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} continue
    if {[llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
}
set_dont_touch [get_cells $port_buffers]
puts "flow: [llength $port_buffers] input buffers kept"

# Place globally against timing
global_placement -timing_driven -density $place_density

# Place each macro clock gate at its pin
# The gate drives one 25 fF macro clock pin, and the tree builder leaves a one-sink net unbuffered, so the
# wire between gate and pin must stay short for the clock transition. The gate stands in the halo on the pin
# side, level with the pin, and legalizing moves it by at most a few sites.
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set macro_gates 0
set gate_spots {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set pins [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
    if {[llength $pins] == 0} continue
    if {[llength [$net getITerms]] != 2} { error "macro clock gate [$inst getName] drives more than its macro pin" }
    set pin [lindex $pins 0]
    set macro [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set gate_width [[$inst getMaster] getWidth]
    if {[$pin_box xMin] - [$macro xMin] < [$macro xMax] - [$pin_box xMax]} {
        set x [expr {[$macro xMin] - $gate_width - 2 * $site_width}]
        set outward -1
    } else {
        set x [expr {[$macro xMax] + 2 * $site_width}]
        set outward 1
    }
    set y [expr {int(round(double(([$pin_box yMin] + [$pin_box yMax]) / 2 - [$core yMin]) / $row_height - 0.5)) * $row_height + [$core yMin]}]

    # Step a gate a whole gate away from the macro when another stands in its column within a row
    # The read and write clock pins of a counter regfile lie one row apart, and the router closed M1 rings
    # between the clock pins of two gates stacked at one x. A gate's clock pin runs along its whole width, so
    # a step of a few sites left the rings.
    foreach spot $gate_spots {
        lassign $spot other_x other_y
        if {$other_x == $x && abs($other_y - $y) <= $row_height} {
            set x [expr {$x + $outward * ($gate_width + 2 * $site_width)}]
        }
    }
    lappend gate_spots [list $x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr macro_gates
}
puts "flow: $macro_gates macro clock gates placed at their pins"

source flow/save_stage.tcl
