source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_route.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
lassign [dict get {func {route eco_func} shift {eco_func eco_shift} capture {eco_shift eco}} $mode] input output
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/$mode.sdc
source $platform/setRC.tcl

# ROUTING LAYERS
# The global router takes its layers and adjustments when -start_incremental sets it up, so they are set first.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# PARASITICS
# Every pass starts from a routed database. The functional pass extracts it as sign-off does, and each later pass
# reads the extraction that the pass before made of its own routed result.
if {$mode eq "func"} {
    rename_nets_apart
    extract_apart $input $input
    report_check_types -max_slew -max_capacitance -violators > $build/reports/${output}_electrical_before.txt
} else {
    read_extracted $input
}
slack_line "$mode on $input"
write_snapshot $build/${input}_snapshot.txt
lassign [read_snapshot $build/${input}_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]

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

remove_fillers
global_route -start_incremental

# SETUP REPAIR
# Setup is repaired on the global route's estimate, which covers the nets that the repair makes. It read setup
# 0.05 ns better than the extraction on run b2 and 0.35 ns better on b4. The changed nets are then routed in this
# session and extracted again, and hold is repaired on that extraction.
if {$mode eq "func"} {
    estimate_parasitics -global_routing
    slack_line "global route estimate"
    repair_design -slew_margin 10 -cap_margin 10
    slack_line "after repair_design"
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 75
    slack_line "after setup repair"
    read_extracted $input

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

    legalize_changes $snapshot_insts
    check_placement -verbose
    clear_changed_wires $snapshot_insts $snapshot_nets $signatures
    set violations [route_changes ${output}_setup]
    rename_nets_apart
    write_db $build/$output.odb
    if {$violations} {
        error "the routing after the setup repair is not clean"
    }
    extract_apart $output ${output}_setup
    slack_line "routed after setup repair, extracted"

    write_snapshot $build/${output}_setup_snapshot.txt
    lassign [read_snapshot $build/${output}_setup_snapshot.txt] snapshot_insts snapshot_nets
    set signatures [wire_signatures]
    remove_fillers
    global_route -start_incremental
}

# HOLD REPAIR
# In shift only the scan inputs are timed, so the shift pass adds buffers on the scan-in branches alone.
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10 -max_utilization 75
slack_line "after hold repair"
legalize_changes $snapshot_insts
check_placement -verbose
set violations 0
if {[clear_changed_wires $snapshot_insts $snapshot_nets $signatures]} {
    set violations [route_changes $output]
} else {
    global_route -end_incremental
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}
rename_nets_apart
write_db $build/$output.odb
if {$violations} {
    error "the routing after the hold repair is not clean"
}

# PARASITICS OF THE RESULT
# The database is written, so the extraction may edit its wires here.
extract_corners $output
slack_line "$mode routed, extracted"
report_check_types -max_slew -max_capacitance -violators > $build/reports/${output}_electrical_after.txt
