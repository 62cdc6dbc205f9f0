# Setup endpoints' registers moved to the gates that drive their D pins, on the routed result of the useful skew.
# An endpoint can stay short because its register stands 100 um or more from the single-strength gate (xnor2_1,
# nand2_2) that drives its D pin, where a slow edge also lengthens the setup time. Both skew mechanisms stop at the
# specification's clk skew, and a repair buffer on such a net gains little once routed. A register beside its
# driver takes the long wire on its Q side instead, where the paths out of these registers have 1.0 to 2.8 ns to
# spare.
#
# An endpoint within pull_margin moves when its D net's driver stands more than pull_min_um away, the paths out of
# it keep out_margin, and its hold slack at D in the functional mode at fast exceeds hold_margin (the move takes
# wire delay off D). A delay cell of the useful skew that clocks only this register moves with it, so that the
# register's clock keeps its arrival; a register on a shared leaf net keeps its net and gets a longer branch. The
# moved cells are legalized with their neighbours, their nets routed again and extracted, as in the final ECO.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/macro_guides.tcl
set ::clock_tree_built 1
set input eco_skew
set output eco_pull
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set local_guide_um 300.0
read_extracted $input
slack_line "register pull on $input"

# Margins in ns, distance in um
set pull_margin 0.05
set pull_min_um 40.0
set out_margin 0.50
set hold_margin 0.20

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc db_inst {pin} {
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
proc distance_um {a b} {
    global dbu
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}

# The endpoints first: a path object lives only until the next search
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $pull_margin \
        -sort_by_slack -corner slow] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "[llength $endpoints] setup endpoints within $pull_margin ns"

write_snapshot $build/${input}_pull_snapshot.txt
lassign [read_snapshot $build/${input}_pull_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]
remove_fillers
global_route -start_incremental

set registers {}
foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
}
set moves {}
foreach entry $endpoints {
    lassign $entry end_name slack
    set end [get_pins $end_name]
    set cell [get_cells -of_objects $end]
    set cell_name [get_full_name $cell]
    set label [format "%-48s %7.3f" $cell_name $slack]
    if {[get_property $end lib_pin_name] ne "D" || ![dict exists $registers $cell_name]} {
        puts "$label kept: not a register's D pin"
        continue
    }
    set drivers [get_pins -of_objects [get_nets -of_objects $end] -filter "direction==output"]
    if {[llength $drivers] != 1} {
        puts "$label kept: [llength $drivers] drivers on its D net"
        continue
    }
    set reg [db_inst $end]
    set gate [db_inst $drivers]
    set away [distance_um $reg $gate]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $end -corner fast] 0] slack]
    set out_paths [find_timing_paths -path_delay max -from $cell -corner slow]
    set out [expr {[llength $out_paths] ? [get_property [lindex $out_paths 0] slack] : "none"}]
    set facts [format "D driver %s %.1f um away, hold %.3f, out %s" [get_full_name $drivers] $away $hold $out]
    if {$away <= $pull_min_um} {
        puts "$label kept: $facts"
        continue
    }
    if {$hold <= $hold_margin || ($out ne "none" && $out <= $out_margin)} {
        puts "$label kept for its margins: $facts"
        continue
    }
    # the register's own delay cell, if the useful skew gave it one
    set clock_pin [get_pins $cell_name/CLK]
    set clock_net [get_nets -of_objects $clock_pin]
    set clock_driver [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction==output"]]
    set companion ""
    if {[string match skewbuf_* [get_full_name $clock_driver]] &&
        [llength [get_pins -of_objects $clock_net -filter "direction==input"]] == 1} {
        set companion [sta::sta_to_db_inst $clock_driver]
    }
    lassign [$gate getLocation] gx gy
    $reg setLocation $gx $gy
    if {$companion ne ""} {
        $companion setLocation $gx $gy
        puts "$label moved with [$companion getName] to $gx $gy: $facts"
    } else {
        puts "$label moved to $gx $gy on its leaf net: $facts"
    }
    lappend moves [list $cell_name $reg $gate]
}
puts "[llength $moves] registers moved"

shift_legalize $snapshot_insts 50.0
legalize_changes $snapshot_insts
check_placement -verbose
foreach move $moves {
    lassign $move name reg gate
    puts [format "%s now %.1f um from its D driver" $name [distance_um $reg $gate]]
}

set violations 0
if {[clear_changed_wires $snapshot_insts $snapshot_nets $signatures]} {
    set violations [route_changes $output $local_guide_um]
} else {
    global_route -end_incremental
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}
rename_nets_apart
write_db $build/$output.odb
if {$violations} {
    error "the routing of the moved registers is not clean"
}
extract_corners $output
slack_line "register pull routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_after.txt
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $build/reports/${output}_setup.txt
