set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD)/place.odb"}]
set flow [file normalize [file dirname [info script]]/../flow]
if {![file exists $database]} {
    puts "FAIL: $database does not exist"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

# EXPECTED MACROS
# Orientation of each macro as the floorplan sets it, found by instance name
set expected_orientation {
    *u_ana_work*  R0
    *u_ana_state* MX
    *u_cos_ana*   R0
    *u_eq_coef*   R0
    *u_eq_state*  MXR90
    *u_rg_buf1*   MX
    *u_rg_buf0*   MX
    *u_route*     R0
    *u_cos_syn*   MX
    *u_syn_state* R0
    *u_syn_work*  MX
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach {pattern orientation} $expected_orientation {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        lappend failures "macro $pattern matches [llength $found] instances"
        continue
    }
    set inst [lindex $found 0]
    if {[$inst getOrient] ne $orientation} {
        lappend failures "[$inst getName] is [$inst getOrient], the floorplan sets $orientation"
    }
}
if {[llength $macros] != [llength $expected_orientation] / 2} {
    lappend failures "[llength $macros] macros, the floorplan places [expr {[llength $expected_orientation] / 2}]"
}

# UTILIZATION
# Cells and macros over the core. The outline is fixed at RTL freeze, and until then the band is 45% to 60%.
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization > 60.0 || $utilization < 45.0} {
    lappend failures [format "utilization %.1f%% is outside 45%% to 60%%" $utilization]
}

# KEEP-OUTS
# No cell within 20 um of a macro edge. Macros side by side share one halo, which this rule already covers.
set keep_out [expr {round(20.0 * $dbu)}]
set too_close 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend failures "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] - $keep_out && [$box xMin] < [$macro_box xMax] + $keep_out &&
            [$box yMax] > [$macro_box yMin] - $keep_out && [$box yMin] < [$macro_box yMax] + $keep_out} {
            incr too_close
            if {$too_close <= 5} {
                puts "[$inst getName] lies within 20 um of [$macro getName]"
            }
        }
    }
}
if {$too_close} {
    lappend failures "$too_close cells lie within 20 um of a macro"
}

# PIN SIDES
# Input stream west, output stream east, every other signal port south
set edge_tolerance [expr {round(1.0 * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend failures "port $name has no pin"
        continue
    }
    set box [$bterm getBBox]
    set sides {}
    if {[$box xMin] - [$die xMin] <= $edge_tolerance} { lappend sides west }
    if {[$die xMax] - [$box xMax] <= $edge_tolerance} { lappend sides east }
    if {[$box yMin] - [$die yMin] <= $edge_tolerance} { lappend sides south }
    if {[$die yMax] - [$box yMax] <= $edge_tolerance} { lappend sides north }
    if {[string match s_axis_* $name]} {
        set wanted west
    } elseif {[string match m_axis_* $name]} {
        set wanted east
    } else {
        set wanted south
    }
    if {$sides ne $wanted} {
        lappend failures "port $name is on the [expr {$sides eq "" ? "inside" : [join $sides " and "]}] edge, wanted $wanted"
    }
}

# ROUTING LAYERS
# Signals and clocks on Metal1 to Metal5 in every stage, and nothing of the block on TopMetal2
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set settings 0
foreach script [lsort [glob $flow/*.tcl]] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach line [regexp -all -inline -line {^\s*set_routing_layers.*$} $text] {
        foreach {match kind low high} [regexp -all -inline {\-(signal|clock)\s+(\w+)-(\w+)} $line] {
            incr settings
            if {$low ni $allowed || $high ni $allowed} {
                lappend failures "[file tail $script] routes $kind nets on $low-$high"
            }
        }
    }
    if {[regexp {TopMetal2} $text] && [regexp -line {^[^#]*(add_pdn_stripe|add_pdn_ring|set_routing_layers|place_pin)[^\n]*TopMetal2} $text]} {
        lappend failures "[file tail $script] puts shapes on TopMetal2"
    }
}
if {$settings == 0} {
    lappend failures "no set_routing_layers in the flow"
}
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $top_metal2} {
                lappend failures "[$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $top_metal2} {
                lappend failures "port [$bterm getName] has a pin on TopMetal2"
            }
        }
    }
}

# SCAN FLOPS
# Every flop is a scan flop on scan_en, except those clocked from tck, straight or through an inverter as tdo is
# (the TAP and the shift-phase ring)
set tck_net [[$block findBTerm tck] getNet]
set tck_nets [list $tck_net]
foreach iterm [$tck_net getITerms] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        lappend tck_nets [[[$iterm getInst] findITerm Y] getNet]
    }
}
set scan_flops 0
set test_flops 0
set plain_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GATE] ne "NULL"} continue
    if {[string match sg13g2_dl* [$master getName]]} continue
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
        if {[[$inst findITerm SCE] getNet] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
            lappend failures "scan flop [$inst getName] has an open scan pin"
        }
    } elseif {[[$inst findITerm CLK] getNet] in $tck_nets} {
        incr test_flops
    } else {
        lappend plain_flops [$inst getName]
    }
}
puts "$scan_flops scan flops, $test_flops flops of the TAP and shift-phase ring"
if {[llength $plain_flops]} {
    lappend failures "[llength $plain_flops] flops are neither scan flops nor on tck, first [lindex $plain_flops 0]"
}
if {$scan_flops == 0} {
    lappend failures "no scan flops"
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "check-floorplan failed"
    exit 1
}
puts "check-floorplan passed"
