set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD)/final.odb"}]
if {![file exists $database]} {
    puts "FAIL: $database does not exist"
    exit 1
}
source [file normalize [file dirname [info script]]/../flow/setup.tcl]
read_db $database
set ::clock_tree_built 1
read_sdc $constraints/func.sdc

# PARASITICS
if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner {slow fast} {
        set spef $::env(CHECK_SPEF)_$corner.spef
        if {![file exists $spef]} {
            puts "FAIL: $spef does not exist"
            exit 1
        }
        read_spef -corner $corner $spef
    }
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CELL AREAS
# The kit's LEF classes the decap cells as spacers, like the fill cells, so isFiller leaves out both.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set hold_delay_count 0
set other_delay_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + $area}]
    set delay_cell [string match sg13g2_dlygate* [$master getName]]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        incr hold_delay_count $delay_cell
    } else {
        incr other_delay_count $delay_cell
    }
}

# UTILIZATION
# Standard cells and macros over the core, within the specification's band of 45% to 60%
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0 || $cell_area <= 0.0} {
    lappend failures "utilization cannot be computed (core $core_area um2, cells $cell_area um2)"
} else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $cell_area $macro_area $core_area]
    if {$utilization > 60.0 || $utilization < 45.0} {
        lappend failures [format "utilization %.1f%% is outside 45%% to 60%%" $utilization]
    }
}

# HOLD BUFFERS
# repair_timing -hold names every cell it inserts hold<N>, delay cells included.
if {$cell_area > 0.0} {
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    puts [format "hold buffers %.2f%% of the cell area (%d cells, %.0f um2, %d of them sg13g2_dlygate; %d delay cells not from hold repair)" \
        $hold_share $hold_count $hold_area $hold_delay_count $other_delay_count]
    if {$hold_share >= 8.0} {
        lappend failures [format "hold buffers take %.2f%% of the cell area, not under 8.0%%" $hold_share]
    }
} else {
    lappend failures "hold buffer share cannot be computed without cell area"
}

# REGISTERS BY CLOCK
# Flip-flops only, each by the one clock that reaches its clock pin with test_mode held low. Macros are left out by
# their masters, and clock gates are not edge-triggered registers.
# The spare flops' clock pins are tied low (Spare and decoupling cells in the specification), and check_spares.tcl
# checks those ties.
set clock_pins [dict create clk {} hclk {} tck {}]
set unclocked {}
set multiclocked {}
set other_clocks 0
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {[string match spare_* [get_full_name $cell]]} {
        incr spare_flops
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
        set clocks [get_name $clocks]
    }
    if {[llength $clocks] == 0} {
        lappend unclocked [get_full_name $cell]
    } elseif {[llength $clocks] > 1} {
        lappend multiclocked [get_full_name $cell]
    } elseif {[dict exists $clock_pins $clocks]} {
        dict lappend clock_pins $clocks $pin
    } else {
        incr other_clocks
    }
}
puts "registers by the clock at their clock pin: clk [llength [dict get $clock_pins clk]],\
    hclk [llength [dict get $clock_pins hclk]], tck [llength [dict get $clock_pins tck]], $other_clocks on other clocks,\
    [llength $unclocked] without a clock, [llength $multiclocked] with more than one, $spare_flops spare flops"
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] flops have no clock, first [lindex $unclocked 0]"
}
if {[llength $multiclocked]} {
    lappend failures "[llength $multiclocked] flops have more than one clock, first [lindex $multiclocked 0]"
}

# Late arrivals of a pin at one corner, as a dict from clock edge (^ or v) to rise and fall arrival. OpenSTA's pin
# properties give the worst over all corners, so the corner's own arrival report is read instead.
proc late_arrivals {pin clock scene} {
    sta::redirect_string_begin
    report_arrival $pin -scene $scene -digits 4
    set report [sta::redirect_string_end]
    set arrivals {}
    foreach {line edge rise fall} [regexp -all -inline -line \
        "^\\($clock (\[\\^v\])\\) r \\S+:(\\S+) f \\S+:(\\S+)\$" $report] {
        dict set arrivals $edge [list $rise $fall]
    }
    return $arrivals
}

# CLOCK SKEW AND INSERTION
# Insertion is counted from the clock port at the edge that reaches each flop, so tdo_reg, which the TAP clocks on
# the falling edge of tck, loses the half period. Every flop of the kit samples on the rising edge of CLK. Each
# corner uses its late arrivals alone, so the OCV derate is not counted as skew.
# Skew and insertion limits in ns
set clock_limits {
    clk  {0.60 4.5}
    hclk {1.0 4.5}
    tck  {2.0 5.0}
}
foreach {clock limits} $clock_limits {
    lassign $limits skew_limit insertion_limit
    set pins [dict get $clock_pins $clock]
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    foreach scene {slow fast} {
        if {[llength $pins] == 0} {
            lappend failures "$clock at $scene has no registers"
            continue
        }
        set source [late_arrivals $port $clock $scene]
        set rise_time [expr {[dict exists $source ^] ? [lindex [dict get $source ^] 0] : ""}]
        set fall_time [expr {[dict exists $source v] ? [lindex [dict get $source v] 1] : ""}]
        if {![string is double -strict $rise_time] || ![string is double -strict $fall_time]} {
            lappend failures "$clock at $scene has no arrival at its source [get_full_name $port]"
            continue
        }
        set edge_time [dict create ^ $rise_time v $fall_time]
        set count 0
        set total 0.0
        set missing {}
        foreach pin $pins {
            set edges {}
            dict for {edge arrival} [late_arrivals $pin $clock $scene] {
                set rise [lindex $arrival 0]
                if {[string is double -strict $rise]} {
                    lappend edges [expr {$rise - [dict get $edge_time $edge]}]
                }
            }
            if {[llength $edges] != 1} {
                lappend missing [get_full_name $pin]
                continue
            }
            set insertion [lindex $edges 0]
            if {$count == 0 || $insertion < $earliest} {
                set earliest $insertion
                set earliest_pin [get_full_name $pin]
            }
            if {$count == 0 || $insertion > $latest} {
                set latest $insertion
                set latest_pin [get_full_name $pin]
            }
            set total [expr {$total + $insertion}]
            incr count
        }
        if {[llength $missing]} {
            lappend failures "$clock at $scene: [llength $missing] registers have no single rising arrival, first [lindex $missing 0]"
            continue
        }
        set skew [expr {$latest - $earliest}]
        puts [format "%s %s: %d registers, earliest %.3f ns (%s), latest %.3f ns (%s), mean %.3f ns, skew %.3f ns" \
            $clock $scene $count $earliest $earliest_pin $latest $latest_pin [expr {$total / $count}] $skew]
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew at %s is %.3f ns, over %.2f ns, from %s to %s" \
                $clock $scene $skew $skew_limit $earliest_pin $latest_pin]
        }
        if {$latest > $insertion_limit} {
            lappend failures [format "%s insertion at %s is %.3f ns, over %.1f ns, at %s" \
                $clock $scene $latest $insertion_limit $latest_pin]
        }
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "check-layout failed"
    exit 1
}
puts "check-layout passed"
