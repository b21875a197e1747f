# Final netlist for simulation

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(SCAN_NETLIST)

# Read the kit and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
set channel [open build/grade/liberty_ss.txt]
foreach library [split [string trim [read $channel]] \n] { read_liberty $library }
close $channel
read_db build/flow/8_finish.odb

# Write without physical-only cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $netlist
puts "scan: wrote $netlist without [llength $physical_only] physical-only cell types"
