# ECO for the test modes on the result of the final ECO: a buffer at every output port that a gate drives, and the
# capacitance and fanout pins of the capture mode. The eight scan_out ports are driven by their and2 gates, which
# sign-off's port_buffers item refuses, and the capture mode's nets that the functional mode holds constant are
# left alone by the final ECO. The scan_out gates stand at their chains' ends, up to 2.3 mm from the ports in the
# south-west pin zone, and local guides over such spans cover most of the die on five layers, where the detailed
# route stops converging. So a port's buffer stands at its gate and drives the long net, and only nets within
# local_guide_um take local guides; the long ones take the incremental global route's.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/macro_guides.tcl
set ::clock_tree_built 1
set input eco_final
set output eco_ports
set local_guide_um 300.0
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/capture.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0

read_extracted $input
slack_line "capture on $input"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_before.txt
write_snapshot $build/${input}_ports_snapshot.txt
lassign [read_snapshot $build/${input}_ports_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]
remove_fillers
global_route -start_incremental

proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# PORT BUFFERS
# The buffer stands at the gate, and the port's net keeps the port's name: the gate's net is renamed apart.
set buffered 0
foreach port [all_outputs] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "output port $name has no net of its name"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq "" || [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]} continue
    set block [ord::get_db_block]
    set gate_net [sta::sta_to_db_net $net]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $port -location [pin_location $driver] \
        -buffer_name portbuf_$buffered -net_name portbuf_net_$buffered
    set port_net [[$block findBTerm $name] getNet]
    if {$gate_net eq "NULL" || $port_net eq "NULL" || [$gate_net getName] eq [$port_net getName]} {
        error "port $name: the nets around its new buffer are not as expected"
    }
    $gate_net rename portbuf_in_$buffered
    $port_net rename $name
    puts "port $name: a buffer after [get_full_name $driver]"
    incr buffered
}
puts "$buffered output ports given a buffer"

# CAPACITANCE AND FANOUT IN CAPTURE MODE, mended as in the final ECO
proc violating_pins {check} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 3
    set report [sta::redirect_string_end]
    set found {}
    # a fanout line has no slack figure before its mark
    set lines [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+(?:-\S+\s+)?\(VIOLATED\)\s*$} $report]
    if {[regexp -all {VIOLATED} $report] != [llength $lines] / 2} {
        error "report_check_types $check: a violation line that this reader does not parse"
    }
    foreach {line pin} $lines {
        if {[lsearch -exact $found $pin] < 0} {
            lappend found $pin
        }
    }
    return $found
}
set mended 0
foreach pin_name [violating_pins -max_capacitance] {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    lassign [pin_location $pin] dx dy
    set far {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        lassign [pin_location $load] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > 40.0} {
            lappend far $load
        }
    }
    if {![llength $far]} {
        puts "capacitance: $pin_name has no load over 40 um away, left as it is"
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $far -location [list $dx $dy] \
        -buffer_name testbuf_$mended -net_name testbuf_net_$mended
    puts "capacitance: $pin_name hands [llength $far] loads to testbuf_$mended"
    incr mended
}
puts "$mended capacitance pins mended"
# A driver over its fanout limit in this mode hands its farthest loads to a buffer at their centre, as in the final
# ECO. The functional mode holds the scan enable constant, and its checks there leave out the pins of the nets it
# holds, so a scan-enable buffer over its fanout limit shows in the capture mode's reports alone.
set fanned 0
foreach pin_name [violating_pins -max_fanout] {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    lassign [pin_location $pin] dx dy
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        lassign [pin_location $load] lx ly
        lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load $lx $ly]
    }
    set count [llength $loads]
    set moved [expr {min(8, max($count - 7, $count / 2))}]
    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$moved - 1}]]
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach entry $far {
        lassign $entry distance load lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
        lappend pins $load
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pins \
        -location [list [expr {$sx / $moved}] [expr {$sy / $moved}]] -buffer_name testbuf_$mended -net_name testbuf_net_$mended
    puts "fanout: $pin_name hands $moved of $count loads to testbuf_$mended"
    incr mended
    incr fanned
}
puts "$fanned fanout pins mended"

shift_legalize $snapshot_insts 20.0
legalize_changes $snapshot_insts
check_placement -verbose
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
    error "the routing of the port buffers is not clean"
}
extract_corners $output
slack_line "capture routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_after.txt
