source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
lassign [dict get {func {route eco_func} shift {eco_func eco_shift} capture {eco_shift eco}} $mode] input output
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/$mode.sdc
source $platform/setRC.tcl

# PARASITICS OF THE ROUTED DESIGN
rename_nets_apart
extract_corners $input
slack_line "$mode on $input, extracted"
report_check_types -max_slew -max_capacitance -violators > $build/reports/${output}_electrical_before.txt
write_snapshot $build/${input}_snapshot.txt
lassign [read_snapshot $build/${input}_snapshot.txt] snapshot_insts snapshot_nets

# CLOCK PINS WITH SLOW EDGES
# Sign-off bounds the slew at every register clock pin to 150 ps at the typical corner. A few registers hang on a
# trunk buffer of the tree over a long wire (u_ana_mod.bist_fail_cos_ana_reg: 228 ps at typical, 281 ps at slow,
# run s2), so each clock pin over 0.16 ns at slow gets a buffer of its own beside it, after the setup repair.
set slow_clock_pins {}
if {$mode eq "func"} {
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > 0.16} {
            lappend slow_clock_pins $pin
            puts [format "clock pin %s at %.3f ns" [get_full_name $pin] $slew]
        }
    }
}

# REPAIR
# The global router follows every cell that the repair adds, resizes or moves, and routes those nets again. Setup
# is repaired on the global route's estimate, which read 0.05 ns better than the extraction on run b2 and, unlike
# the extracted parasitics, covers the nets that the repair makes. Hold is then repaired on the extracted
# parasitics again, since the estimate read hold up to 0.12 ns better than extraction there. In shift only the scan
# inputs are timed, so the shift pass adds buffers on the scan-in branches alone.
global_route -start_incremental
remove_fillers
estimate_parasitics -global_routing
if {$mode eq "func"} {
    slack_line "global route estimate"
    repair_design -slew_margin 10 -cap_margin 10
    slack_line "after repair_design"
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 75
    slack_line "after setup repair"
}
read_extracted $input
slack_line "extracted, before hold repair"

# insert_buffer stops on the global route's estimate (EST-0104), so the leaf buffers go in on the extracted one.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set leaf_buffers 0
foreach pin $slow_clock_pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkleaf_$leaf_buffers -net_name clkleaf_net_$leaf_buffers
    incr leaf_buffers
}
puts "$leaf_buffers clock pins given a leaf buffer"

repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10 -max_utilization 75
slack_line "after hold repair"
legalize_changes $snapshot_insts
check_placement -verbose

# WIRES OF THE CHANGED NETS
# Every net that gained or lost a pin, or touches a cell that was added, resized or moved, loses its wires, and the
# detailed router draws it again from the new global route. So does every net on a macro pin or a block port: the
# router reads back its own off-grid accesses there as non-orthogonal wires and stops (DRT-1010, run b3).
set block [ord::get_db_block]
set changed {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
    }
}
puts "[dict size $changed] nets on macro pins and ports"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot_insts $name] &&
        [dict get $snapshot_insts $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    set name [$net getName]
    if {![dict exists $snapshot_nets $name] || [dict get $snapshot_nets $name] ne [lsort $pins]} {
        dict set changed $name $net
    }
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[dict size $changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_$output.rpt

# DETAILED ROUTE AND ANTENNAS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -output_drc $build/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/reports/antenna_$output.rpt

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $build/$output.odb
