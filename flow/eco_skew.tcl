# Useful skew on the routed result of the port ECO, within the clk skew limit of the specification (Clock trees).
# The setup endpoints left after sizing lie in the two lattice engines: the rotator products (cos_a_low,
# sin_a_high, sin_d_high) and the result registers behind them. A capture clock there can arrive 0.41 ns before
# its launch clock, and the paths out of these registers have 1.3 to 7.2 ns to spare, so a later clock at the capture register
# serves where the cells of the path can no longer be sized (single-strength xnor2, xor2, a22oi, nand3).
#
# A failing endpoint's register gets a delay cell at its clock pin: the smallest of buf_1, dlygate4sd1_1 and
# dlygate4sd2_1 that meets its setup, or else the largest that the limits allow. The limits: its clock stays within
# the specification's 0.60 ns of skew from the earliest clk register at slow; the paths out of it keep their setup
# margin; and its hold margin at D and SCD, in the functional mode here and in shift and capture from
# skew_margins.tcl, covers the cell's fast delay. An endpoint that stays short then has its launch register moved
# from its leaf net to the net ahead of the leaf buffer, if the paths into that register, its hold margin through Q
# in every mode, the earliest arrival and the fanout limit of 8 allow it, up to three buffer levels.
# The changed clock nets are routed again in local guides and extracted, as in the final ECO.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/macro_guides.tcl
set ::clock_tree_built 1
set input eco_ports
set output eco_skew
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set local_guide_um 5000.0
read_extracted $input
slack_line "useful skew on $input"

# Limits and margins, in ns
set skew_limit 0.60
set skew_margin 0.03
set setup_margin 0.03
set hold_margin 0.04
set fanout_limit 8
# OCV: the capture clock is timed early (0.95) for setup, and late (1.05) for hold and for the skew limit
set early 0.95
set late 1.05
# Delay cells: slow and fast delay at the leaf's slew and about 6 fF, from the kit's Liberty tables
set options {
    sg13g2_buf_1         0.10 0.045
    sg13g2_dlygate4sd1_1 0.22 0.095
    sg13g2_dlygate4sd2_1 0.30 0.135
}
# A launch clock that moves ahead of its leaf buffer gains that buffer's slow delay; at fast it loses at most this
# share of it in hold
set fast_share 0.55

proc number_or {value default} {
    return [expr {[string is double -strict $value] ? $value : $default}]
}

# Hold margins of the test modes
set test_hold {}
foreach mode {shift capture} {
    set file $build/reports/skew_margins_$mode.txt
    if {![file exists $file]} {
        error "$file is missing: skew_margins.tcl runs first for each test mode"
    }
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign $line name d scd q
        set d [number_or $d 1e9]
        set scd [number_or $scd 1e9]
        set q [number_or $q 1e9]
        if {[dict exists $test_hold $name]} {
            lassign [dict get $test_hold $name] d0 scd0 q0
            set d [tcl::mathfunc::min $d $d0]
            set scd [tcl::mathfunc::min $scd $scd0]
            set q [tcl::mathfunc::min $q $q0]
        }
        dict set test_hold $name [list $d $scd $q]
    }
    close $in
}
puts "test-mode hold margins of [dict size $test_hold] registers read"

proc reg_pin {cell name} {
    return [get_pins -quiet -of_objects $cell -filter "lib_pin_name==$name"]
}

# The earliest clk register at slow, as the specification measures skew: late arrivals at the clock pins of the
# flip-flops of clk, from the clock port's
set clk_port [lindex [get_property [get_clocks clk] sources] 0]
set source_arrival [number_or [get_property $clk_port arrival_max_rise] 0.0]
set earliest 1e9
set latest -1e9
set clk_registers 0
foreach cell [all_registers -cells] {
    set ck [reg_pin $cell CLK]
    if {$ck eq "" || [get_name [get_property $ck clocks]] ne "clk"} continue
    set arrival [expr {[get_property $ck arrival_max_rise] - $source_arrival}]
    set earliest [tcl::mathfunc::min $earliest $arrival]
    set latest [tcl::mathfunc::max $latest $arrival]
    incr clk_registers
}
set bound [expr {$earliest + $skew_limit - $skew_margin}]
puts [format "clk at slow: %d registers, earliest %.3f ns, latest %.3f ns; a delayed clock may reach %.3f ns" \
    $clk_registers $earliest $latest $bound]

proc hold_room {cell pins} {
    global test_hold hold_margin
    set name [get_full_name $cell]
    set room 1e9
    foreach p $pins {
        set pin [reg_pin $cell $p]
        if {$pin ne ""} {
            set room [tcl::mathfunc::min $room [number_or [get_property $pin slack_min] 1e9]]
        }
    }
    if {[dict exists $test_hold $name]} {
        lassign [dict get $test_hold $name] d scd q
        if {"D" in $pins} { set room [tcl::mathfunc::min $room $d] }
        if {"SCD" in $pins} { set room [tcl::mathfunc::min $room $scd] }
        if {"Q" in $pins} { set room [tcl::mathfunc::min $room $q] }
    } else {
        error "no test-mode hold margins for $name"
    }
    return [expr {$room - $hold_margin}]
}

# FAILING ENDPOINTS
set endpoints {}
foreach cell [all_registers -cells] {
    set d [reg_pin $cell D]
    if {$d eq ""} continue
    set slack [number_or [get_property $d slack_max] 1e9]
    if {$slack < 0.0} {
        lappend endpoints [list $slack $cell]
    }
}
set endpoints [lsort -real -index 0 $endpoints]
puts "[llength $endpoints] registers fail setup at D"

write_snapshot $build/${input}_skew_snapshot.txt
lassign [read_snapshot $build/${input}_skew_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]
remove_fillers
global_route -start_incremental

set report [open $build/reports/eco_skew.txt w]
puts $report "# useful skew on $input: endpoint, slack at D, the limits on the delay (skew, setup out, hold), cell"
# The cells are chosen on the timing as it stands and inserted afterwards, so that no choice sees another's net
# without parasitics.
set choices {}
set remaining {}
foreach item $endpoints {
    lassign $item slack cell
    set name [get_full_name $cell]
    set ck [reg_pin $cell CLK]
    set need [expr {-$slack + $setup_margin}]
    set arrival [expr {[get_property $ck arrival_max_rise] - $source_arrival}]
    set skew_room [expr {$bound - $arrival}]
    set out_room [expr {[number_or [get_property [reg_pin $cell Q] slack_max] 1e9] - $setup_margin}]
    set hold_limit [hold_room $cell {D SCD}]
    set chosen ""
    set gain 0.0
    set chosen_fast 0.0
    foreach {master slow fast} $options {
        if {$slow * $late > $skew_room || $slow * $late > $out_room || $fast * $late > $hold_limit} break
        set chosen $master
        set gain [expr {$slow * $early}]
        set chosen_fast $fast
        if {$gain >= $need} break
    }
    puts $report [format "%-50s %7.3f  skew %6.3f  out %6.3f  hold %6.3f  %s" $name $slack $skew_room $out_room \
        $hold_limit [expr {$chosen eq "" ? "none" : $chosen}]]
    if {$chosen ne ""} {
        lappend choices [list $cell $chosen]
    }
    if {$slack + $gain < 0.0} {
        lappend remaining [list [expr {$slack + $gain}] $cell]
    }
}
set delayed 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach choice $choices {
    lassign $choice cell master
    set ck [reg_pin $cell CLK]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell $master -net [get_nets -of_objects $ck] -load_pins $ck \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name skewbuf_$delayed -net_name skewbuf_net_$delayed
    incr delayed
}
puts "$delayed capture clocks delayed, [llength $remaining] endpoints expected short"
estimate_parasitics -placement
read_extracted $input
slack_line "after the delayed capture clocks, new nets estimated"

# LAUNCH REGISTERS OF THE ENDPOINTS THAT STAY SHORT
# A launch register moves up its branch of the tree, a buffer level at a time and at most three, while the paths
# into it keep their setup margin, its hold margin through Q covers the fast share of the gain, its clock stays no
# earlier than the earliest clk register, and the net that it joins stays within the fanout limit. Its hold margin
# through Q is the functional one as timed now, and the test modes' from skew_margins.tcl; in shift, a path out of
# Q ends at its chain successor's SCD, so a successor whose clock was delayed above takes that delay off.
proc scan_successors {cell} {
    set found {}
    set frontier [list [[sta::sta_to_db_pin [reg_pin $cell Q]] getNet]]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found [$inst getName]
                } elseif {[string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]] ||
                          [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}
set delayed_fast {}
foreach choice $choices {
    lassign $choice cell master
    foreach {option slow fast} $options {
        if {$option eq $master} {
            dict set delayed_fast [get_full_name $cell] [expr {$fast * $late}]
        }
    }
}
# Rounds: every register that launches a path short of launch_target into a failing endpoint is tried, and the
# endpoints are timed again with the moved nets estimated, since other registers may then launch paths that fall
# short, up to six rounds. The target is above zero because the estimate reads about 0.12 ns better than the
# routed extraction: the registers that take moved wires to the branch nets are timed here without them.
set launch_target 0.10
set advanced 0
set moved {}
set tried {}
for {set round 1} {$round <= 6} {incr round} {
    set short {}
    foreach item $endpoints {
        set cell [lindex $item 1]
        if {[number_or [get_property [reg_pin $cell D] slack_max] 1e9] < $launch_target} {
            lappend short $cell
        }
    }
    set round_moves 0
    set starts {}
    foreach cell $short {
        foreach path [find_timing_paths -to [reg_pin $cell D] -path_delay max -group_path_count 200 \
                          -endpoint_path_count 200 -slack_max $launch_target] {
            set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
            if {$start_cell ne "" && [get_full_name $start_cell] ni $tried} {
                dict set starts [get_full_name $start_cell] $start_cell
            }
        }
    }
    foreach start_cell [dict values $starts] {
        set start_name [get_full_name $start_cell]
        lappend tried $start_name
        if {[dict exists $delayed_fast $start_name]} {
            puts $report "launch $start_name: its clock was delayed above, left"
            continue
        }
        set ck [reg_pin $start_cell CLK]
        if {$ck eq "" || [get_name [get_property $ck clocks]] ne "clk"} continue
        set base [get_property $ck arrival_max_rise]
        set arrival [expr {$base - $source_arrival}]
        set in_room [expr {[number_or [get_property [reg_pin $start_cell D] slack_max] 1e9] - $setup_margin}]
        set hold_limit [hold_room $start_cell {Q}]
        foreach successor [scan_successors $start_cell] {
            if {[dict exists $delayed_fast $successor]} {
                set hold_limit [expr {$hold_limit - [dict get $delayed_fast $successor]}]
            }
        }
        set net [get_nets -of_objects $ck]
        set target ""
        set gain 0.0
        set stop ""
        for {set level 1} {$level <= 3} {incr level} {
            set driver [get_pins -of_objects $net -filter "direction==output"]
            set buffer [get_cells -of_objects $driver]
            if {![get_property [get_lib_cells -of_objects $buffer] is_buffer]} {
                set stop "[get_full_name $buffer] is no buffer"
                break
            }
            set buffer_in [get_pins -of_objects $buffer -filter "direction==input"]
            set up [get_nets -of_objects $buffer_in]
            set loads [llength [get_pins -of_objects $up -filter "direction==input"]]
            set step_gain [expr {$base - [get_property $buffer_in arrival_max_rise]}]
            if {$loads >= $fanout_limit} {
                set stop "[get_full_name $up] has $loads loads"
                break
            }
            if {$arrival - $step_gain < $earliest} {
                set stop "earliest"
                break
            }
            if {$step_gain * $late > $in_room} {
                set stop "setup into it"
                break
            }
            if {$step_gain * $fast_share * $late > $hold_limit} {
                set stop "hold through Q"
                break
            }
            set target $up
            set gain $step_gain
            set net $up
        }
        puts $report [format "launch %-43s gain %6.3f  in %6.3f  hold %6.3f  %s (stopped: %s)" $start_name $gain \
            $in_room $hold_limit [expr {$target ne "" ? "moved to [get_full_name $target]" : "left"}] $stop]
        if {$target eq ""} continue
        set iterm [sta::sta_to_db_pin $ck]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $target]
        lappend moved $start_name
        incr advanced
        incr round_moves
    }
    puts "launch round $round: [llength $short] endpoints short, [dict size $starts] startpoints tried, $round_moves launch clocks moved"
    if {$round_moves == 0} break
    estimate_parasitics -placement
    read_extracted $input
    slack_line "after launch round $round, new nets estimated"
}
puts "$advanced launch clocks moved up their branches"
close $report

# The new nets have no extraction: the placement estimate times them, and the extraction the rest
estimate_parasitics -placement
read_extracted $input
slack_line "after the useful skew, new nets estimated"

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
    error "the routing of the useful skew is not clean"
}
extract_corners $output
slack_line "useful skew routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_after.txt
