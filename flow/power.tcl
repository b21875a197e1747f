# Taps and power grid

set stage_name 2_power
set stage_input 1_floorplan
source flow/open_design.tcl

# Cut the rows at the monitor keep-out
# The tap step cuts rows only at macros, so rows across the keep-out are split here to keep rails out of it.
# One more row is cut above and below, because the rail on a row edge would straddle the routing blockage.
set block [ord::get_db_block]
set keepout_box ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout_box [$blockage getBBox] }
}
set cut_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > [$keepout_box yMax] || [$box yMax] < [$keepout_box yMin]} continue
    if {[$box xMax] <= [$keepout_box xMin] || [$box xMin] >= [$keepout_box xMax]} continue
    set name [$row getName]
    set site_row [$row getSite]
    set site_width [$site_row getWidth]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set west_sites [expr {([$keepout_box xMin] - [$box xMin]) / $site_width}]
    set east_start [expr {[$box xMin] + int(ceil(double([$keepout_box xMax] - [$box xMin]) / $site_width)) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site_row [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site_row $east_start [lindex $origin 1] $orient HORIZONTAL $east_sites $site_width
    }
    incr cut_count
}
puts "flow: $cut_count rows cut at the keep-out"

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
puts "flow: [llength [get_cells -filter "ref_name == $tap_cell"]] taps"

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the upper vias
# The default via arrays between M6 and M7, and between M8 and M9, break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Strap the macros on M5 and M7
# Each macro gets its own M5 straps and an M7 pair up to M8, since the core straps cross a regfile's supply pins
# only once; the straps stay 0.75 um or more inside either macro edge, clear of the M5 blockage on the pin edge.
# The M6 offset keeps a strap of each net just inside both ends of the counter row, where the regfile straps end.
foreach {grid cells m5_strap} [list srams {fakeram_256x128 fakeram_256x64} $sram_m5_strap regfiles fakeregfile_128x64 $regfile_m5_strap] {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells -halo {0 0 0 0}
    foreach {layer strap} [list M5 $m5_strap M7 $macro_m7_strap] {
        lassign $strap width spacing pitch offset
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -snap_to_grid
    }
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen
source flow/save_stage.tcl
