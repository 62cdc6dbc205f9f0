source [file dirname [info script]]/setup.tcl

set input $build/place.odb
if {[info exists ::env(STITCH_INPUT)]} {
    set input $::env(STITCH_INPUT)
}
set output $build/stitch.odb
if {[info exists ::env(STITCH_OUTPUT)]} {
    set output $::env(STITCH_OUTPUT)
}

read_db $input
set_dont_use $dont_use
read_sdc $constraints/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TRACE
# Walks a clock pin back to its source. In test mode a clock mux passes A1 and the trace stops at the shift group gate,
# in functional mode it passes A0 and goes on to the clock port.
proc clock_source {iterm mode} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_lgcp_* {
                if {$mode eq "test"} {
                    return $inst
                }
                set iterm [$inst findITerm CLK]
            }
            sg13g2_slgcp_* {
                set iterm [$inst findITerm CLK]
            }
            sg13g2_mux2_* {
                set iterm [$inst findITerm [expr {$mode eq "test" ? "A1" : "A0"}]]
            }
            sg13g2_buf_* -
            sg13g2_clkbuf_* -
            sg13g2_inv_* -
            sg13g2_clkinv_* -
            sg13g2_dlygate* {
                set iterm [$inst findITerm A]
            }
            default {
                return ""
            }
        }
    }
}

# SCAN FLOPS AND THEIR GROUPS
# A scan flop is any register with a scan data pin, and its group is the index of the shift group gate on its clock.
# A scan flop clocked from tck without a group gate belongs to the TAP and stays out of the chains.
set scan_flops {}
set group_of [dict create]
set domain_of [dict create]
set orphans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SCD] eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    set gate [clock_source $clock_pin test]
    if {$gate eq "tck"} {
        puts "[$inst getName] is clocked from tck without a group gate and stays out of the chains"
        continue
    }
    if {$gate eq "" || ![regexp {u_group_gate(\d+)} [$gate getName] -> group]} {
        lappend orphans [$inst getName]
        continue
    }
    lappend scan_flops $inst
    dict set group_of $inst $group
    dict set domain_of $inst [clock_source $clock_pin func]
}
if {[llength $orphans]} {
    error "[llength $orphans] scan flops reach no shift group gate, first [lindex $orphans 0]"
}

# GROUP SHARES
# The make target scan-groups fails on a group over the specification's 30%.
set total [llength $scan_flops]
for {set group 0} {$group < 4} {incr group} {
    set members($group) {}
}
foreach inst $scan_flops {
    lappend members([dict get $group_of $inst]) $inst
}
for {set group 0} {$group < 4} {incr group} {
    set share [expr {100.0 * [llength $members($group)] / $total}]
    puts [format "group %d: %d of %d scan flops, %.1f%%" $group [llength $members($group)] $total $share]
    if {$share > 30.0} {
        puts "group $group holds more than 30% of the scan flops"
    }
}

# SYNCHRONIZER FIRST STAGES
# A first stage takes its data from a tie or from a register of another clock, and feeds only the second stage. Each
# one is followed in its chain by its own second stage, so that its output never reaches a port or another domain.
set second_stage [dict create]
foreach inst $scan_flops {
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm Q] getNet]
    if {$data_net eq "NULL" || $output_net eq "NULL"} continue
    set driver [$data_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set source_master [$source getMaster]
    if {[string match sg13g2_tie* [$source_master getName]]} {
        set foreign 1
    } elseif {[$source_master isSequential] && ![$source_master isBlock]} {
        set foreign [expr {[clock_source [$source findITerm CLK] func] ne [dict get $domain_of $inst]}]
    } else {
        set foreign 0
    }
    if {!$foreign} continue
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $group_of $next]} continue
    if {[dict get $group_of $next] != [dict get $group_of $inst]} continue
    dict set second_stage $inst $next
}
puts "[dict size $second_stage] synchronizer first stages"
foreach inst [dict keys $second_stage] {
    puts "  [$inst getName] -> [[dict get $second_stage $inst] getName]"
}

# CHAIN ORDER
# Each group is ordered as a serpentine over horizontal bands of eight rows, south to north, and cut in two halves.
proc serpentine {flops band_height} {
    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        set band [expr {[$box yMin] / $band_height}]
        set x [$box xMin]
        if {$band % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $band $x $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A chain ends on the last flop that reset clears and that is no synchronizer stage, so that scan_out is known
# after reset in the test modes and no crossing ends on a synchronizer's first stage.
proc cleared_by_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    set driver [[$reset getNet] getFirstOutput]
    return [expr {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc chain_end {flops second_stage} {
    set stages [concat [dict keys $second_stage] [dict values $second_stage]]
    for {set position [expr {[llength $flops] - 1}]} {$position >= 0} {incr position -1} {
        set inst [lindex $flops $position]
        if {[cleared_by_reset $inst] && $inst ni $stages} {
            return [concat [lreplace $flops $position $position] [list $inst]]
        }
    }
    error "no flop that reset clears in a chain of [llength $flops]"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {8 * $row_height}]
set seconds [dict values $second_stage]
for {set group 0} {$group < 4} {incr group} {
    set placed {}
    foreach inst [serpentine $members($group) $band_height] {
        if {$inst in $seconds} continue
        lappend placed $inst
        if {[dict exists $second_stage $inst]} {
            lappend placed [dict get $second_stage $inst]
        }
    }
    set half [expr {([llength $placed] + 1) / 2}]
    if {[dict exists $second_stage [lindex $placed [expr {$half - 1}]]]} {
        incr half
    }
    set chain([expr {2 * $group}]) [chain_end [lrange $placed 0 [expr {$half - 1}]] $second_stage]
    set chain([expr {2 * $group + 1}]) [chain_end [lrange $placed $half end] $second_stage]
}

# PORT BUFFERS
# Each scan input enters through a buffer at its pin. Each scan output leaves through an AND gate with test_mode
# beside the last flop, so that the gate and not the flop drives the long wire to the south edge. The last flops
# carry data in functional mode, which is unknown until the first samples arrive, and the gate holds scan_out low
# there (the four-state simulation read scan_out[5] unknown after reset on the final netlist of run b2).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set gate_master [[ord::get_db] findMaster sg13g2_and2_2]

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# SCAN OUTPUT TIES
# The RTL ties all eight scan outputs to one net and tie cell until the chains exist.
set tied {}
for {set index 0} {$index < 8} {incr index} {
    set output_port [$block findBTerm "scan_out\[$index\]"]
    set net [$output_port getNet]
    if {$net ne "NULL"} {
        lappend tied [$net getName]
        $output_port disconnect
    }
}
foreach name [lsort -unique $tied] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    if {[llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
# The gates take test_mode after its input buffer, where there is one.
set test_mode [[$block findBTerm test_mode] getNet]
set port_loads [$test_mode getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    set test_mode [[$port_buffer findITerm X] getNet]
}
for {set index 0} {$index < 8} {incr index} {
    set flops $chain($index)

    set input_port [$block findBTerm "scan_in\[$index\]"]
    set input_net [$input_port getNet]
    if {[llength [$input_net getBTerms]] != 1 || [llength [$input_net getITerms]] != 0} {
        error "scan_in\[$index\] already drives logic"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $previous
    set pin [$input_port getBBox]
    place_near $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]

    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        if {[[$inst findITerm SCE] getNet] eq "NULL"} {
            [$inst findITerm SCE] connect $scan_enable
        }
        set output_pin [$inst findITerm Q]
        set previous [$output_pin getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output_pin connect $previous
        }
    }

    set output_port [$block findBTerm "scan_out\[$index\]"]
    set output_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $output_port connect $output_net
    set last [lindex $flops end]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $output_net
    set box [$last getBBox]
    place_near $gate [$box xMin] [$box yMin]
}
global_connect

# REPAIR AND LEGALIZE
# The new hops and the wires to the scan pins get their slew and capacitance repair here, as the placed design had.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement

# CHAIN REPORT
proc hop_length {from to} {
    set a [$from getBBox]
    set b [$to getBBox]
    return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.rpt w]
set order [open $build/reports/scan_chains.order w]
puts $report [format "%-6s %-6s %-7s %-12s %-50s %s" chain group length hops_um first last]
for {set index 0} {$index < 8} {incr index} {
    set flops $chain($index)
    set wire 0
    for {set position 1} {$position < [llength $flops]} {incr position} {
        incr wire [hop_length [lindex $flops [expr {$position - 1}]] [lindex $flops $position]]
    }
    puts $report [format "%-6d %-6d %-7d %-12.0f %-50s %s" $index [expr {$index / 2}] [llength $flops] \
        [expr {double($wire) / $dbu}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    foreach inst $flops {
        puts $order "$index [$inst getName]"
    }
}
for {set group 0} {$group < 4} {incr group} {
    set gate [clock_source [[lindex $members($group) 0] findITerm CLK] test]
    puts $report [format "group %d gate %s %d flops %.1f%%" $group [$gate getName] [llength $members($group)] \
        [expr {100.0 * [llength $members($group)] / $total}]]
}
close $order
close $report

write_db $output
write_verilog [file rootname $output].v
