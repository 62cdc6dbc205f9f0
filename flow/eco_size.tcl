# Setup sizing on the extraction of the output stream's move (eco_stream.tcl, after the register pull), with every
# net's extracted parasitics kept. The resizer's own repair estimates each net that it touches again from the
# placement (eco_setup.tcl, run b12: +0.048 ns after the repair, -0.109 ns routed), so its choices rest on wires
# shorter than the routed ones. A resized cell keeps its nets and their wires, so the extraction stays valid for
# them: here each candidate size is timed on it, and only the rows' room and the pins' places change when the nets
# are routed again.
#
# Run b14 (the register pull) left cos_a_low[23] at -0.001 ns, with its two worst paths from cos_q[0] and cos_q[2]
# through buffer trees of buf_1 and buf_2 cells that drive 62 to 111 fF. A round takes the worst endpoint under
# size_target, tries each larger cell of the same function at every combinational stage of its worst path
# (registers, clock cells and the useful-skew cells keep theirs), and keeps the one change that raises that
# endpoint's slack most, if the worst setup slack does not fall and the functional hold at fast stays above
# hold_floor. It stops when no endpoint is under the target or no change helps. The resized cells get room in their
# rows, their nets are routed again in local guides and extracted, as in the final ECO.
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
set max_rounds 40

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

write_snapshot $build/${input}_size_snapshot.txt
lassign [read_snapshot $build/${input}_size_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]
remove_fillers
global_route -start_incremental

set resized {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max $size_target \
        -sort_by_slack -corner slow]
    if {![llength $paths]} {
        puts "round $round: no endpoint under $size_target ns"
        break
    }
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    set base_slack [endpoint_slack [get_pins $end]]
    set base_wns [sta::worst_slack -corner slow -max]
    set base_hold [sta::worst_slack -corner fast -min]
    set best {}
    set best_slack $base_slack
    foreach name [path_cells [get_pins $end]] {
        set cell [get_cells $name]
        set own [get_property $cell ref_name]
        foreach candidate [larger_cells $own] {
            replace_cell $cell [lib_cell $candidate]
            set slack [endpoint_slack [get_pins $end]]
            set wns [sta::worst_slack -corner slow -max]
            set hold [sta::worst_slack -corner fast -min]
            if {$slack > $best_slack + 0.001 && $wns >= min($base_wns, $slack) - 0.0005 &&
                $hold >= min($base_hold, $hold_floor)} {
                set best [list $name $own $candidate]
                set best_slack $slack
            }
            replace_cell $cell [lib_cell $own]
        }
    }
    if {$best eq {}} {
        puts [format "round %d: %s at %.3f ns, no larger cell on its worst path helps" $round $end $base_slack]
        break
    }
    lassign $best name own candidate
    replace_cell [get_cells $name] [lib_cell $candidate]
    lappend resized $name
    puts [format "round %d: %s at %.3f ns: %s %s -> %s, %.3f ns; worst setup %.3f, fast hold %.3f" $round $end \
        $base_slack $name $own $candidate $best_slack [sta::worst_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min]]
}
puts "[llength [lsort -unique $resized]] cells resized"
slack_line "after sizing on the extraction"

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
    error "the routing of the resized cells is not clean"
}
extract_corners $output
slack_line "sizing routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_after.txt
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $build/reports/${output}_setup.txt
