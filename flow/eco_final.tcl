# ECO on the routed database after the three mode passes, on its own extraction: the capacitance and fanout pins
# that the last passes left, then setup by sizing with the resized cells kept in their rows, then hold.
# Each step routes again only the nets that it changed, in this session, and reads them extracted.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/macro_guides.tcl
set ::clock_tree_built 1
set input eco
set output eco_final
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/func.sdc
source $platform/setRC.tcl

# The global router counts the routed wires of every net that stays. With the flow's adjustments on top (0.65 on
# Metal2, 0.4 on Metal3), the rotator's edges have no capacity left, so the incremental global route ends with
# congestion (GRT-0115) and the nets routed again come out with up to 15 times their capacitance. The few nets of an
# ECO take the tracks as they are, and the detailed router shares them out.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0

# Nets that this stage routes again take local guides up to this span (local_guides in eco_route.tcl). Longer nets
# left on the global router's guides can double their capacitance, so every net takes them, except one whose box
# takes in part of a macro (macro_guides.tcl).
set local_guide_um 5000.0

# The capture pass extracted its own routed result, which is this input.
read_extracted $input
slack_line "final ECO on $input"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_before.txt
write_snapshot $build/${input}_final_snapshot.txt
lassign [read_snapshot $build/${input}_final_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]
remove_fillers
global_route -start_incremental

# ELECTRICAL
# On the extraction, with the margin that the functional pass used and the limits of every pin. The resizer needs a
# source for the nets that it builds: without one it found the 13 pins over the margin and changed nothing
# (EST-0027, wire load models). The global route of this database is not one, since the passes before left nets
# whose guides miss a pin (RSZ-0074 at fanout141/X), so the placement estimate serves. The extraction, read after
# the estimate, times every net that it holds.
estimate_parasitics -placement
read_extracted $input
repair_design -slew_margin 15 -cap_margin 15
slack_line "after repair_design on the extraction"

# That repair left every pin as it was (13 over the margin, one fanout pin), so the pins over their limits are
# mended here. The Q pin of the AHB acknowledge synchronizer's first stage drove its second stage beside it and a
# repair buffer 1 mm away on the scan path, over its limit. Loads over 40 um from a driver that is
# over its capacitance limit go behind a buffer at the driver. A driver over its fanout limit hands its farthest
# loads to a buffer at their centre.
proc violating_pins {check} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 3
    set report [sta::redirect_string_end]
    set found {}
    set lines [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)\s*$} $report]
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
proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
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
        -buffer_name capbuf_$mended -net_name capbuf_net_$mended
    puts "capacitance: $pin_name hands [llength $far] loads to capbuf_$mended"
    incr mended
}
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
        -location [list [expr {$sx / $moved}] [expr {$sy / $moved}]] -buffer_name capbuf_$mended -net_name capbuf_net_$mended
    puts "fanout: $pin_name hands $moved of $count loads to capbuf_$mended"
    incr mended
}
puts "$mended capacitance and fanout pins mended"

# Memory outputs near their capacitance limit. The memories' Liberty sets max_capacitance on each output bus (A_DOUT,
# B_DOUT: 0.064 pF), and the resizer's checks do not apply a bus's limit to its bits, so no electrical report of the
# flow lists such an output. Each memory output whose net is loaded above macro_cap_share of its bus's limit at slow
# gets a buffer just outside the macro by the pin, which then drives the net's wire. The later stages move no
# memory output's load, so the share leaves them room.
set macro_cap_share 0.90
set macro_output_clearance_um 2.0
proc macro_bus_limits {master} {
    global sram
    set file $sram/lib/${master}_slow_1p08V_125C.lib
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
        error "$file: a capacitance unit other than 1 pF, which this reader does not take"
    }
    set limits [dict create]
    foreach {all bus limit} [regexp -all -inline {bus\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?max_capacitance\s*:\s*([0-9.]+)\s*;} $text] {
        dict set limits $bus $limit
    }
    return $limits
}
proc net_capacitance_slow {net} {
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: (\S+)-(\S+)} $text -> low high]} {
        error "report_net [get_full_name $net]: no total capacitance in its report"
    }
    return [expr {max($low, $high)}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bus_limits [dict create]
set macro_buffered 0
foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {![dict exists $bus_limits $master]} {
        dict set bus_limits $master [macro_bus_limits $master]
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set bit [[$iterm getMTerm] getName]
        if {![regexp {^(\w+)\[[0-9]+\]$} $bit -> bus] || ![dict exists $bus_limits $master $bus]} {
            error "[$inst getName]/$bit: an output with no bus capacitance limit in the Liberty of $master"
        }
        set limit [dict get $bus_limits $master $bus]
        set pin_name [$inst getName]/$bit
        set net [get_nets -of_objects [get_pins $pin_name]]
        set load [net_capacitance_slow $net]
        if {$load <= $macro_cap_share * $limit} continue
        set loads [get_pins -of_objects $net -filter "direction==input"]
        if {![llength $loads]} continue
        # just outside the macro's edge nearest the pin
        lassign [$iterm getAvgXY] found px py
        if {!$found} {
            error "$pin_name: no pin shape"
        }
        set clearance [expr {round($macro_output_clearance_um * $dbu)}]
        set edges [list [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $clearance}] $py] \
            [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $clearance}] $py] \
            [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $clearance}]] \
            [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $clearance}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
            -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
            -buffer_name macrobuf_$macro_buffered -net_name macrobuf_net_$macro_buffered
        puts [format "memory output: %s at %.2f fF against %.1f fF hands %d loads to macrobuf_%d" $pin_name \
            [expr {$load * 1000.0}] [expr {$limit * 1000.0}] [llength $loads] $macro_buffered]
        incr macro_buffered
    }
}
puts "$macro_buffered memory outputs given a buffer"

# Slew over its limit where a buffer drives the net: repair_design leaves a net that the functional mode holds
# constant, though sign-off judges its slew in every mode, and the capture pass's repair of the test_mode tree routes
# longer than its estimate (a buf_1 can drive 2 mm of it). Such a buffer takes the smallest stronger size that brings the net's pins within their
# limits with 15% to spare, or the strongest.
set slew_target_ns [expr {2.507 * 0.85}]
set resized_for_slew {}
foreach pin_name [violating_pins -max_slew] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] in $resized_for_slew} continue
    set own [get_property $cell ref_name]
    if {![regexp {^sg13g2_buf_([0-9]+)$} $own -> own_strength]} {
        puts "slew: $pin_name is driven by [get_full_name $cell] ($own), left as it is"
        continue
    }
    foreach strength {2 4 8 16} {
        if {$strength <= $own_strength} continue
        replace_cell $cell [lindex [get_lib_cells */sg13g2_buf_$strength] 0]
        set worst 0.0
        foreach pin [get_pins -of_objects $net] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $slew_target_ns} break
    }
    puts [format "slew: %s, driver %s %s -> %s, worst slew on its net %.3f ns" $pin_name [get_full_name $cell] $own \
        [get_property $cell ref_name] $worst]
    lappend resized_for_slew [get_full_name $cell]
}
puts "[llength $resized_for_slew] buffers resized for slew"

# SETUP BY SIZING
# Registers keep their cells, so that no scan path of the shift mode, whose hold this session does not time,
# changes its clock-to-output delay; the clock tree keeps its cells too. A round sizes on the extraction, makes room
# for the resized cells in their rows, routes the changed nets again in local guides and extracts them. The routed
# nets differ from those that the sizing saw (a net on global-route guides can double its load), so a second round
# may size on the first one's extraction. One round is set; two have not been run to the end.
set kept [all_registers -cells]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[string match sg13g2_*lgcp* [get_property $inst ref_name]] || [string match clkbuf* $name] ||
        [string match clkleaf* $name] || [string match delaybuf* $name] || [string match u_clkrst.* $name]} {
        lappend kept $inst
    }
}
puts "[llength $kept] registers and clock cells kept"
set sizing_rounds 1
for {set round 1} {$round <= $sizing_rounds} {incr round} {
    if {$round > 1} {
        write_snapshot $build/${output}_round_snapshot.txt
        lassign [read_snapshot $build/${output}_round_snapshot.txt] snapshot_insts snapshot_nets
        set signatures [wire_signatures]
        remove_fillers
        global_route -start_incremental
    }
    set_dont_touch $kept
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 75 -skip_buffering \
        -skip_gate_cloning -skip_buffer_removal
    slack_line "round $round: after sizing on the extraction"
    unset_dont_touch $kept

    shift_legalize $snapshot_insts 20.0
    legalize_changes $snapshot_insts
    check_placement -verbose
    clear_changed_wires $snapshot_insts $snapshot_nets $signatures
    set violations [route_changes ${output}_setup$round $local_guide_um]
    rename_nets_apart
    write_db $build/$output.odb
    if {$violations} {
        error "the routing after the setup repair is not clean"
    }
    extract_apart $output ${output}_setup$round
    slack_line "round $round: routed after sizing, extracted"
}

# HOLD
write_snapshot $build/${output}_setup_snapshot.txt
lassign [read_snapshot $build/${output}_setup_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10 -max_utilization 75
slack_line "after hold repair"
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
    error "the routing after the hold repair is not clean"
}

extract_corners $output
slack_line "final ECO routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_after.txt
