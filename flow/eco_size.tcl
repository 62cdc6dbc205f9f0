# Setup sizing on the extraction of the output stream's move (eco_stream.tcl, after the register pull), with every
# net's extracted parasitics kept. The resizer's own repair estimates each net that it touches again from the
# placement, so its choices rest on wires
# shorter than the routed ones. A resized cell keeps its nets and their wires, so the extraction stays valid for
# them: here each candidate size is timed on it, and only the rows' room and the pins' places change when the nets
# are routed again.
#
# The endpoints left after the register pull sit behind buffer trees of buf_1 and buf_2 cells that drive 60 to
# 110 fF. A round takes the worst endpoint under
# size_target, tries each larger cell of the same function at every combinational stage of its worst path (registers,
# clock cells and the useful-skew cells keep theirs), and keeps the change that raises that endpoint's slack most, if
# the worst setup slack does not fall, the shortfall of all endpoints under size_target does not grow, and the
# functional hold at fast stays above hold_floor. An endpoint that no change helps is passed over, and the next worst
# one is taken, since the sizing would otherwise end at the first such endpoint with weak fanout buffers still on
# the paths behind it. The resized cells get room in their rows, their nets are routed again in local
# guides and extracted, as in the final ECO.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/macro_guides.tcl
set ::clock_tree_built 1
set input eco_stream
set output eco_size
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set local_guide_um 300.0
read_extracted $input
slack_line "sizing on $input"

# In ns
set size_target 0.06
set hold_floor 0.03
set max_rounds 60

# Cells of one function by strength, from the slow library, without the cells that synthesis may not use
set families {}
foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {[lsearch -exact $dont_use $name] >= 0 || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> base strength]} {
        continue
    }
    if {![dict exists $families $base] || [lsearch -exact [dict get $families $base] $name] < 0} {
        dict lappend families $base $name
    }
}
proc strength {name} {
    return [lindex [split $name _] end]
}
proc larger_cells {name} {
    global families
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> base own]} {
        return {}
    }
    if {![dict exists $families $base] || [string match sg13g2_dlygate* $name] || [string match sg13g2_*df* $name]} {
        return {}
    }
    set larger {}
    foreach cell [lsort -command {apply {{a b} {expr {[strength $a] - [strength $b]}}}} [dict get $families $base]] {
        if {[strength $cell] > $own} {
            lappend larger $cell
        }
    }
    return $larger
}
proc lib_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}

set kept {}
foreach inst [all_registers -cells] {
    dict set kept [get_full_name $inst] 1
}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[string match sg13g2_*lgcp* [get_property $inst ref_name]] || [string match clk* $name] ||
        [string match delaybuf* $name] || [string match skewbuf* $name] || [string match u_clkrst.* $name]} {
        dict set kept $name 1
    }
}

proc endpoint_slack {pin} {
    set paths [find_timing_paths -path_delay max -to $pin -corner slow]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
# The sum of each endpoint's shortfall under size_target. A buffer that gains a little at its own endpoint can
# cost another endpoint far more while the worst slack holds, and routing then takes the rest of that endpoint's
# margin, so a change is kept only where this sum does not grow.
set shortfall_paths 5000
proc shortfall {} {
    global size_target shortfall_paths
    set sum 0.0
    set paths [find_timing_paths -path_delay max -group_path_count $shortfall_paths -endpoint_path_count 1 \
        -slack_max $size_target -corner slow]
    if {[llength $paths] >= $shortfall_paths} {
        error "more than $shortfall_paths endpoints under $size_target ns: the shortfall would be cut short"
    }
    foreach path $paths {
        set sum [expr {$sum + $size_target - [get_property $path slack]}]
    }
    return $sum
}

# The worst endpoint under size_target that a pass has not passed over
proc next_endpoint {passed} {
    global size_target
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $size_target -sort_by_slack -corner slow] {
        set end [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact $passed $end] < 0} {
            return $end
        }
    }
    return {}
}
proc path_cells {pin} {
    global kept
    set cells {}
    set path [lindex [find_timing_paths -path_delay max -to $pin -corner slow] 0]
    foreach point [get_property $path points] {
        set pin_on_path [get_property $point pin]
        if {[get_property $pin_on_path direction] ne "output"} continue
        set cell [get_cells -of_objects $pin_on_path]
        set name [get_full_name $cell]
        if {![dict exists $kept $name] && [lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
    }
    return $cells
}

# BUFFERS AT WEAK DRIVERS
# Sizing stops at a gate that the kit has at one strength only (o21ai_1 among them) driving loads 150 um away
# across the rotator's adder. So, once sizing stops, a round takes the slowest stage on the worst endpoint's path
# whose driver has loads over far_um away, hands those loads to a buffer beside the driver, and keeps the strength that
# gains most, if the endpoint and the shortfall of all endpoints under size_target each gain at least buffer_gain and
# neither the worst setup slack nor the fast hold falls. The nets that a buffer splits are timed on the placement
# estimate and every other net on the extraction, so the gain must cover the estimate's error. An endpoint
# that no buffer helps is passed over. The net that a removed buffer joins is estimated from then on, since reading the
# extraction again would put the whole wire back on a driver that a kept buffer has split.
set far_um 40.0
set buffer_gain 0.03
set max_buffers 12
set max_buffer_rounds 30
set buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc far_loads {driver} {
    global far_um
    lassign [pin_location $driver] dx dy
    set far {}
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        lassign [pin_location $load] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > $far_um} {
            lappend far $load
        }
    }
    return $far
}

# The slowest stage on the worst path to pin whose driver has far loads: its output pin and delay
proc slowest_far_stage {pin} {
    global kept
    set path [lindex [find_timing_paths -path_delay max -to $pin -corner slow] 0]
    set slowest {}
    set slowest_delay 0.0
    set previous {}
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set pin_on_path [get_property $point pin]
        if {$previous ne {} && [get_property $pin_on_path direction] eq "output"} {
            set cell [get_full_name [get_cells -of_objects $pin_on_path]]
            set delay [expr {$arrival - $previous}]
            if {![dict exists $kept $cell] && $delay > $slowest_delay && [llength [far_loads $pin_on_path]]} {
                set slowest [get_full_name $pin_on_path]
                set slowest_delay $delay
            }
        }
        set previous $arrival
    }
    return [list $slowest $slowest_delay]
}


proc size_round {round_name source} {
    global build kept size_target hold_floor max_rounds far_um buffer_gain max_buffers max_buffer_rounds \
        buffer_cells local_guide_um
    write_snapshot $build/${round_name}_snapshot.txt
    lassign [read_snapshot $build/${round_name}_snapshot.txt] snapshot_insts snapshot_nets
    set signatures [wire_signatures]
    remove_fillers
    global_route -start_incremental

    set resized {}
    set passed {}
    set refused 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set end [next_endpoint $passed]
        if {$end eq {}} {
            puts "round $round: no endpoint under $size_target ns that sizing may still help"
            break
        }
        set base_slack [endpoint_slack [get_pins $end]]
        set base_wns [sta::worst_slack -corner slow -max]
        set base_hold [sta::worst_slack -corner fast -min]
        set base_shortfall [shortfall]
        set helps {}
        foreach name [path_cells [get_pins $end]] {
            set cell [get_cells $name]
            set own [get_property $cell ref_name]
            foreach candidate [larger_cells $own] {
                replace_cell $cell [lib_cell $candidate]
                set slack [endpoint_slack [get_pins $end]]
                set wns [sta::worst_slack -corner slow -max]
                set hold [sta::worst_slack -corner fast -min]
                if {$slack > $base_slack + 0.001 && $wns >= min($base_wns, $slack) - 0.0005 &&
                    $hold >= min($base_hold, $hold_floor)} {
                    lappend helps [list $slack $name $own $candidate]
                }
                replace_cell $cell [lib_cell $own]
            }
        }
        # The change that helps the endpoint most and does not add to the shortfall of the others
        set best {}
        foreach help [lsort -real -decreasing -index 0 $helps] {
            lassign $help slack name own candidate
            replace_cell [get_cells $name] [lib_cell $candidate]
            set total [shortfall]
            if {$total <= $base_shortfall - 0.0005} {
                set best $help
                break
            }
            replace_cell [get_cells $name] [lib_cell $own]
            incr refused
        }
        if {$best eq {}} {
            puts [format "round %d: %s at %.3f ns, no larger cell on its worst path helps (%d refused for the others)" \
                $round $end $base_slack [llength $helps]]
            lappend passed $end
            continue
        }
        lassign $best best_slack name own candidate
        lappend resized $name
        puts [format "round %d: %s at %.3f ns: %s %s -> %s, %.3f ns; worst setup %.3f, fast hold %.3f, %s" \
            $round $end $base_slack $name $own $candidate $best_slack [sta::worst_slack -corner slow -max] \
            [sta::worst_slack -corner fast -min] [format "shortfall %.3f -> %.3f" $base_shortfall $total]]
    }
    puts "[llength [lsort -unique $resized]] cells resized, $refused changes refused for the shortfall of others"
    slack_line "after sizing on the extraction"

    # The resizer needs a source for the nets that a buffer makes (EST-0027 without one).
    estimate_parasitics -placement
    read_extracted $source
    set buffered {}
    set passed {}
    for {set round 1} {$round <= $max_buffer_rounds && [llength $buffered] < $max_buffers} {incr round} {
        set end [next_endpoint $passed]
        if {$end eq {}} {
            puts "buffer round $round: no endpoint under $size_target ns that a buffer may still help"
            break
        }
        set base_slack [endpoint_slack [get_pins $end]]
        set base_wns [sta::worst_slack -corner slow -max]
        set base_hold [sta::worst_slack -corner fast -min]
        set base_shortfall [shortfall]
        lassign [slowest_far_stage [get_pins $end]] driver_name stage_delay
        if {$driver_name eq {}} {
            puts [format "buffer round %d: %s at %.3f ns, no driver on its worst path has far loads" $round $end $base_slack]
            lappend passed $end
            continue
        }
        set driver [get_pins $driver_name]
        set far [far_loads $driver]
        set index [llength $buffered]
        set buffer [insert_buffer -buffer_cell [lindex $buffer_cells 0] -net [get_nets -of_objects $driver] \
            -load_pins $far -location [pin_location $driver] -buffer_name sizebuf_$index -net_name sizebuf_net_$index]
        set buffer_cell [get_cells [get_name $buffer]]
        if {[llength $buffer_cell] != 1} {
            error "buffer [get_name $buffer] is not one cell"
        }
        set best {}
        set best_slack [expr {$base_slack + $buffer_gain}]
        foreach candidate $buffer_cells {
            replace_cell $buffer_cell [lib_cell $candidate]
            set slack [endpoint_slack [get_pins $end]]
            set wns [sta::worst_slack -corner slow -max]
            set hold [sta::worst_slack -corner fast -min]
            if {$slack > $best_slack && $wns >= min($base_wns, $slack) - 0.0005 &&
                $hold >= min($base_hold, $hold_floor) && [shortfall] <= $base_shortfall - $buffer_gain} {
                set best $candidate
                set best_slack $slack
            }
        }
        if {$best eq {}} {
            rsz::remove_buffers_cmd $buffer_cell
            puts [format "buffer round %d: %s at %.3f ns, a buffer at %s (%.3f ns) gains less than %.3f ns %s" \
                $round $end $base_slack $driver_name $stage_delay $buffer_gain "here or in the shortfall"]
            lappend passed $end
            continue
        }
        replace_cell $buffer_cell [lib_cell $best]
        lappend buffered [get_name $buffer]
        puts [format "buffer round %d: %s at %.3f ns: %s (%.3f ns) hands %d loads to %s %s, %.3f ns; %s" \
            $round $end $base_slack $driver_name $stage_delay [llength $far] [get_name $buffer] $best \
            [endpoint_slack [get_pins $end]] [format "worst setup %.3f, fast hold %.3f, shortfall %.3f -> %.3f" \
            [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] $base_shortfall [shortfall]]]
    }
    puts "[llength $buffered] buffers inserted"
    slack_line "after buffering, new nets estimated"

    shift_legalize $snapshot_insts 20.0
    legalize_changes $snapshot_insts
    check_placement -verbose
    set violations 0
    if {[clear_changed_wires $snapshot_insts $snapshot_nets $signatures]} {
        set violations [route_changes $round_name $local_guide_um]
    } else {
        global_route -end_incremental
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
    }
    rename_nets_apart
    write_db $build/$round_name.odb
    if {$violations} {
        error "the routing of the resized cells is not clean"
    }
    extract_corners $round_name
    slack_line "$round_name: sizing routed, extracted"
}

# ROUNDS
# The first round's routed nets differ from what its sizing and buffers saw, so a second round sizes and buffers
# again on the first one's extraction. A round can route worse than its estimate and end worse than its input, so
# the stage keeps whichever of its input and the two rounds' routed and extracted databases has the best
# worst slow setup slack, then total, among those whose fast hold stays at or above the input's or hold_floor, and
# writes it as its output with its extraction and reports.
proc round_figures {name} {
    global build
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${name}_electrical_after.txt
    report_checks -path_delay max -group_path_count 10 -format end -corner slow > $build/reports/${name}_setup.txt
    return [list $name [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min]]
}
set candidates [list [round_figures $input]]
set input_hold [lindex $candidates 0 3]
size_round ${output}_round1 $input
lappend candidates [round_figures ${output}_round1]
size_round ${output}_round2 ${output}_round1
lappend candidates [round_figures ${output}_round2]

set best_db [lindex $candidates 0]
foreach candidate $candidates {
    lassign $candidate name wns tns hold
    puts [format "candidate %s: slow setup wns %.3f tns %.3f, fast hold wns %.3f" $name $wns $tns $hold]
    lassign $best_db best_name best_wns best_tns
    if {$hold >= min($input_hold, $hold_floor) &&
        ($wns > $best_wns + 0.0005 || (abs($wns - $best_wns) <= 0.0005 && $tns > $best_tns + 0.0005))} {
        set best_db $candidate
    }
}
set best_name [lindex $best_db 0]
foreach suffix {.odb .spef _slow.spef _fast.spef} {
    file copy -force $build/$best_name$suffix $build/$output$suffix
}
foreach report {electrical_after setup} {
    file copy -force $build/reports/${best_name}_$report.txt $build/reports/${output}_$report.txt
}
puts [format "%s: kept %s, slow setup wns %.3f tns %.3f, fast hold wns %.3f" $output {*}$best_db]
