source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
lassign [dict get {func {route eco_func} shift {eco_func eco_shift} capture {eco_shift eco}} $mode] input output
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/$mode.sdc
source $platform/setRC.tcl

# PARASITICS
# The functional pass starts from the routed database and extracts it as sign-off does. The test-mode passes
# start from a database whose changed nets are not routed yet, so they estimate from the placement.
if {$mode eq "func"} {
    rename_nets_apart
    extract_corners $input
    report_check_types -max_slew -max_capacitance -violators > $build/reports/${output}_electrical_before.txt
} else {
    estimate_parasitics -placement
}
slack_line "$mode on $input"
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
# Setup is repaired on the global route's estimate, which covers the nets that the repair makes. It read setup
# 0.05 ns better than the extraction on run b2 and 0.35 ns better on b4. Hold is then repaired on the extracted
# parasitics again, since the estimate read hold up to 0.12 ns better than extraction on run b2. In shift only the scan inputs are timed, so the shift pass adds buffers on the scan-in branches alone.
remove_fillers
if {$mode eq "func"} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    slack_line "global route estimate"
    repair_design -slew_margin 10 -cap_margin 10
    slack_line "after repair_design"
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 75
    slack_line "after setup repair"
    read_extracted $input
    slack_line "extracted, before hold repair"
}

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


# ROUTE AGAIN
# The detailed router cannot take up a routed database read back from disk: it stops on its own off-grid accesses
# at macro pins (DRT-1010), and once those nets were cleared it read 373,448 violations in its first pass (run b4).
# So only the last pass routes, and it routes every signal net again from a new global route.
if {$mode ne "capture"} {
    write_db $build/$output.odb
    exit
}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
global_route -congestion_report_file $build/reports/congestion_eco.rpt -verbose
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
estimate_parasitics -global_routing
slack_line "global route of the ECO"

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
write_db $build/$output.odb
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/reports/antenna_eco.rpt
write_db $build/$output.odb
