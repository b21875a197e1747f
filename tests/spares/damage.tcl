# Damaged copies of a placed layout for the spare checks

source flow/settings.tcl
set damage $::env(SPARES_DAMAGE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]

# Collect the cells of one cluster
proc cluster_cells {id} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_${id}_* [$inst getName]]} { lappend cells $inst }
    }
    if {![llength $cells]} { error "no spare cluster $id" }
    return $cells
}

switch $damage {
    removed {
        # Remove the last cluster, closing its chains behind it
        set last [lindex [lsort [lmap inst [$block getInsts] {
            expr {[regexp {^spare_([0-9]+)_} [$inst getName] -> id] ? $id : [continue]}
        }]] end]
        set cells [cluster_cells $last]
        foreach inst $cells {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            set chain_in [[$inst findITerm SI] getNet]
            set chain_out [[$inst findITerm QN] getNet]
            foreach iterm [$chain_out getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $chain_in
            }
            foreach bterm [$chain_out getBTerms] {
                $bterm disconnect
                $bterm connect $chain_in
            }
        }
        set nets {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
            }
        }
        foreach inst $cells { odb::dbInst_destroy $inst }
        foreach net [lsort -unique $nets] {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        puts "damage: spare cluster $last removed, [llength $cells] cells"
    }
    overloaded {
        # Put every tied input of the first cluster on its first low tie
        set cells [cluster_cells 00]
        set tie [$block findInst spare_00_tielo_0]
        set target [[lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        $target setDoNotTouch 0
        set moved 0
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            if {[string match TIE* $master]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] ne "D"} continue
                if {[$iterm getNet] eq $target} continue
                [$iterm getNet] setDoNotTouch 0
                $iterm disconnect
                $iterm connect $target
                incr moved
            }
        }
        puts "damage: $moved inputs moved onto spare_00_tielo_0, which now has [expr {[llength [$target getITerms]] - 1}] loads"
    }
    default {
        error "no damage named $damage"
    }
}

write_def $::env(SPARES_OUT)
