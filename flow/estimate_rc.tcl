# Placement and global route estimates fitted to the sign-off extraction of run b4 (record e2), after setRC.tcl.
set_wire_rc -signal -corner slow -resistance 7.1E-04 -capacitance 1.91E-04
set_wire_rc -signal -corner fast -resistance 7.1E-04 -capacitance 1.50E-04
set_wire_rc -clock -corner slow -resistance 7.5E-04 -capacitance 1.81E-04
set_wire_rc -clock -corner fast -resistance 7.5E-04 -capacitance 1.42E-04

# LAYERS FOR THE GLOBAL ROUTE ESTIMATE
# Resistance as in the kit's OpenRCX rules (0.44 ohm/um on Metal2 to Metal5) and the cut resistances of
# extract_corners. The capacitance is fitted to the extraction at slow and scaled by 0.88 / 1.12 at fast.
foreach {layer slow fast} {Metal2 1.55E-04 1.22E-04 Metal3 1.77E-04 1.39E-04 Metal4 2.05E-04 1.61E-04
        Metal5 1.85E-04 1.45E-04} {
    set_layer_rc -layer $layer -corner slow -resistance 4.4E-04 -capacitance $slow
    set_layer_rc -layer $layer -corner fast -resistance 4.4E-04 -capacitance $fast
}
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -corner slow -resistance 2.0E-02
    set_layer_rc -via $via -corner fast -resistance 2.0E-02
}

# MACRO CROSSINGS
# A net whose pins lie on both sides of a macro, and within its span, was routed 425 um longer than its Steiner
# tree on average in run b4, so estimate_placement adds that length to each such net.
# The resizer estimates the nets it changes with the plain values, so the added length holds only until a repair.
proc macro_crossing_nets {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} continue
        set x_low [tcl::mathfunc::min {*}$xs]
        set x_high [tcl::mathfunc::max {*}$xs]
        set y_low [tcl::mathfunc::min {*}$ys]
        set y_high [tcl::mathfunc::max {*}$ys]
        foreach box $boxes {
            lassign $box left bottom right top
            if {($x_low < $left && $x_high > $right && $y_low >= $bottom && $y_high <= $top) ||
                ($y_low < $bottom && $y_high > $top && $x_low >= $left && $x_high <= $right)} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

proc estimate_placement {{detour 425.0}} {
    estimate_parasitics -placement
    set values {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend values $corner [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
            [expr {[est::wire_signal_capacitance $scene] * 1e6}]
    }
    set slow [sta::find_scene slow]
    set capacitance_per_meter [est::wire_signal_capacitance $slow]
    set nets [macro_crossing_nets]
    foreach db_net $nets {
        set net [get_nets [$db_net getName]]
        set steiner [expr {[$net wire_capacitance $slow max] / $capacitance_per_meter * 1e6}]
        set factor [expr {1.0 + $detour / max($steiner, 1.0)}]
        foreach {corner resistance capacitance} $values {
            set_wire_rc -signal -corner $corner -resistance [expr {$resistance * $factor}] \
                -capacitance [expr {$capacitance * $factor}]
        }
        est::estimate_parasitic_net $net
    }
    foreach {corner resistance capacitance} $values {
        set_wire_rc -signal -corner $corner -resistance $resistance -capacitance $capacitance
    }
    puts "[llength $nets] nets across a macro estimated with $detour um more wire"
}
