source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/repair.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set ::clock_tree_built 1
load_checkpoint route
rename_nets_apart
source $platform/setRC.tcl
if {[info exists ::env(RC_SCRIPT)] && $::env(RC_SCRIPT) ne ""} {
    source $::env(RC_SCRIPT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [sta::find_scene slow]

# MACROS
set out [open $views_dir/macros.txt w]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    puts $out [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

# NETS
set nets {}
foreach db_net [$block getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND}} continue
    set net [get_nets -quiet [$db_net getName]]
    if {[llength $net] != 1} continue
    lappend nets $db_net $net
}

estimate_parasitics -placement
set estimated [dict create]
foreach {db_net net} $nets {
    dict set estimated [$db_net getName] [$net wire_capacitance $slow max]
}

read_extracted route
set layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend layers [[[ord::get_db_tech] findLayer $layer] getNumber]
}
set out [open $views_dir/nets_all.txt w]
puts $out "# net kind loads pin_cap_pf estimated_wire_cap_pf extracted_wire_cap_pf x_low y_low x_high y_high Metal1..Metal5_um"
foreach {db_net net} $nets {
    set x_low 1e12
    set y_low 1e12
    set x_high -1e12
    set y_high -1e12
    set loads 0
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set x_low [expr {min($x_low, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set x_high [expr {max($x_high, $x)}]
        set y_high [expr {max($y_high, $y)}]
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$db_net getBTerms] {
        set box [$bterm getBBox]
        set x_low [expr {min($x_low, [$box xMin])}]
        set y_low [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
        incr loads
    }
    if {$x_high < $x_low} continue
    set lengths {}
    if {[$db_net getWire] ne "NULL"} {
        set routed [drt::route_layer_lengths [$db_net getWire]]
        foreach index $layers {
            lappend lengths [format %.2f [expr {[lindex $routed $index] / double($dbu)}]]
        }
    } else {
        set lengths {0 0 0 0 0}
    }
    set kind [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    puts $out [list [$db_net getName] $kind $loads \
        [format %.6f [expr {[$net pin_capacitance $slow max] * 1e12}]] \
        [format %.6f [expr {[dict get $estimated [$db_net getName]] * 1e12}]] \
        [format %.6f [expr {[$net wire_capacitance $slow max] * 1e12}]] \
        [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
        [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}] {*}$lengths]
}
close $out
puts "[expr {[llength $nets] / 2}] nets written"
