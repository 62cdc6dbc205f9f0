source [file dirname [info script]]/setup.tcl
load_checkpoint pdn
source $platform/setRC.tcl

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5. The adjustments are those that routed fastest in this kit, and the placer reads them too.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# ENGINE FENCES
# A macro blocks Metal1 to Metal4, so no upright wire crosses it. The trial placement put each rotation engine on
# the far side of its state macro, where the global route detoured every operand around the macro's end and missed
# by 1.8 ns. Each engine is fenced between its two macros with a spill area at the channel's open end. Its cells are
# its unit's registers and their combinational fan-in, traced back to the next register, macro or port.
proc unit_cells {patterns} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set members [$inst getName] $inst
                break
            }
        }
    }
    set queue [dict values $members]
    set seen_nets [dict create]
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen_nets [$net getName]]} continue
            dict set seen_nets [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $members [$source getName]]} continue
            dict set members [$source getName] $source
            lappend queue $source
        }
    }
    return [dict values $members]
}

proc macro_box {pattern} {
    set found [macro_instances $pattern]
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [[lindex $found 0] getBBox]
}

proc fence {name patterns x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set cells [unit_cells $patterns]
    foreach inst $cells {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "fence %s: %d cells, %.0f um2 in %.0f x %.0f um" $name [llength $cells] [expr {$area / $dbu / $dbu}] \
        [expr {double($x_high - $x_low) / $dbu}] [expr {double($y_high - $y_low) / $dbu}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spill [expr {round(250.0 * $dbu)}]
set ana_work [macro_box *u_ana_work*]
set ana_state [macro_box *u_ana_state*]
fence analysis_engine {u_ana_lattice.* u_axis_in.*} [$core xMin] [$ana_state yMax] \
    [expr {[$ana_work xMax] + $spill}] [$ana_work yMin]
set syn_work [macro_box *u_syn_work*]
set syn_state [macro_box *u_syn_state*]
fence synthesis_engine {u_syn_lattice.* u_axis_out.*} [$syn_state xMin] [$syn_work yMax] [$core xMax] [$syn_state yMin]

# The synthesis lanes stand on cos_syn's pin edge, at the mouth of the synthesis channel, west of which the regroup
# read holds their vector sets. Their fan-in, the element select included, took 72,000 um2 in run p4, so the box is
# as wide as the macro and tall enough for about 60% density.
set cos_syn [macro_box *u_cos_syn*]
set halo [expr {round(20.0 * $dbu)}]
set lanes_height [expr {round(300.0 * $dbu)}]
fence synthesis_lanes {u_syn_mod.u_lanes.*} [$cos_syn xMin] [expr {[$cos_syn yMax] + $halo}] \
    [$cos_syn xMax] [expr {[$cos_syn yMax] + $halo + $lanes_height}]

# GLOBAL PLACEMENT
set density $::env(PLACE_DENSITY)
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $density {*}$timing_driven -routability_driven -pad_left 1 -pad_right 1

# The fences have put each engine in its channel. They are released now, since repair buffers and ties join no
# group, and the legalizer then had no reach for those that stand on a fence's macro edges.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# CLOCK ROOT
# The clock mux is the root of the clk tree. tck, its other input, enters in the south-west pin zone, so the mux is
# moved next to the clk pin, where the tree builder starts.
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clk_x [expr {([[$clk_pin getBBox] xMin] + [[$clk_pin getBBox] xMax]) / 2}]
set clk_mux {}
foreach inst [$block getInsts] {
    if {[string match *u_clk_mux* [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        lappend clk_mux $inst
    }
}
if {[llength $clk_mux] != 1} {
    error "found [llength $clk_mux] clk mux cells"
}
[lindex $clk_mux 0] setLocation $clk_x [expr {[$cos_syn yMax] + $halo + round(4.0 * $dbu)}]

# PORT BUFFERS AND ELECTRICAL REPAIR
# The resizer skips nets held by case analysis. test_mode and scan_en switch in the test modes, so they are
# released here to get their port buffers and trees, and held again for timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

# TIE CELLS
# Every flop without a reset has its RESET_B tied high, over 6,000 pins. One tie serves up to eight pins that lie
# close together, the Liberty fanout limit, where repair_tie_fanout would give each pin its own.
proc share_ties {master_name port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set loads {}
    set old_ties {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        lappend old_ties $inst
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list [expr {$y / 40000}] $x $iterm]
            }
        }
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set sum_x 0
        set sum_y 0
        set net [odb::dbNet_create $block "${master_name}_net_$index"]
        foreach load $group {
            set iterm [lindex $load 2]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        set tie [odb::dbInst_create $block $master "${master_name}_$index"]
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        [$tie findITerm $port] connect $net
        incr index
    }
    foreach inst $old_ties {
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "$index $master_name cells serve [llength $loads] pins"
}

share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70

# REBUFFER CHAINS
# The resizer strings single-fanout rebuffer cells into chains: in run p3 twenty of them stood in series on the
# worst path (2.1 ns of its 8.6). Every rebuffer cell that drives, or is driven by, another one alone is removed, and
# timing is repaired again by sizing and swapping only, so that no new chain is built.
proc rebuffer_chain_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            lappend names [$inst getName] [[lindex $loads 0] getName]
        }
    }
    return [lsort -unique $names]
}
set chain_cells [rebuffer_chain_cells]
puts "rebuffer chains hold [llength $chain_cells] cells"
if {[llength $chain_cells]} {
    remove_buffers {*}$chain_cells
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70 -skip_buffering
}

# LONG WIRES
# Sizing alone left the worst path of run p7 on an xor2_1, which the kit has in one size only, driving 1.1 ns into
# a far flop. Wires over 250 um get buffers now, and the repair that follows sizes the paths again.
repair_design -max_wire_length 250 -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70 -skip_buffering

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# Cells added by repair join the supply nets.
global_connect

write_db $build/place.odb
