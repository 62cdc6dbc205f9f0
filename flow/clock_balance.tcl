# Insertion delay of every clk flop at one corner, as a dict from clock pin to arrival in ns. It is measured as the
# layout check measures it: the late rising arrival from the corner's own report less the arrival at the clock port,
# on flip-flops alone (no macros, no clock gates) that clk alone reaches with test_mode held low.
proc clock_arrivals {scene} {
    set port [lindex [get_property [get_clocks clk] sources] 0]
    set pattern "^\\(clk (\[\\^v\])\\) r \\S+:(\\S+) f \\S+:(\\S+)\$"
    set source_times {}
    sta::redirect_string_begin
    report_arrival $port -scene $scene -digits 4
    foreach {line edge rise fall} [regexp -all -inline -line $pattern [sta::redirect_string_end]] {
        dict set source_times $edge [expr {$edge eq "^" ? $rise : $fall}]
    }
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        if {[get_name [get_property $pin clocks]] ne "clk"} continue
        sta::redirect_string_begin
        report_arrival $pin -scene $scene -digits 4
        set edges {}
        foreach {line edge rise fall} [regexp -all -inline -line $pattern [sta::redirect_string_end]] {
            if {[string is double -strict $rise]} {
                lappend edges [expr {$rise - [dict get $source_times $edge]}]
            }
        }
        if {[llength $edges] != 1} {
            error "[get_full_name $pin] has no single rising clk arrival at $scene"
        }
        dict set arrivals [get_full_name $pin] [lindex $edges 0]
    }
    return $arrivals
}

# Tree cells from a net up to the clock mux, the net's driver first
proc clock_path_cells {net} {
    global clock_path_cache
    set name [$net getName]
    if {[info exists clock_path_cache($name)]} {
        return $clock_path_cache($name)
    }
    set cells {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set cells [list $inst]
        set input ""
        if {[string match sg13g2_*lgcp* $master]} {
            set input CLK
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
            set input A
        }
        if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
            lappend cells {*}[clock_path_cells [[$inst findITerm $input] getNet]]
        }
    }
    set clock_path_cache($name) $cells
    return $cells
}

proc clock_skew_line {label arrivals} {
    set values [lsort -real [dict values $arrivals]]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set skew [expr {[lindex $values end] - [lindex $values 0]}]
    puts [format "%s: %d flops, earliest %.3f ns, latest %.3f ns, mean %.3f ns, skew %.3f ns" $label \
        [llength $values] [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}] $skew]
    return $skew
}

proc clock_worst_line {label} {
    puts [format "%s: setup slow %.3f fast %.3f, hold slow %.3f fast %.3f ns" $label \
        [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
        [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

# Arrivals by branch: the shift group gate that a flop hangs on and whether a unit clock gate follows it. The
# earliest and latest flops follow with their leaf driver, its fanout, the wire length to it and the tree depth.
proc clock_branch_table {arrivals} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set branches {}
    dict for {pin arrival} $arrivals {
        set group free
        set gated ""
        foreach inst [clock_path_cells [[sta::sta_to_db_pin [get_pins $pin]] getNet]] {
            if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
            if {[string match u_clkrst.* [$inst getName]]} {
                set group [lindex [split [$inst getName] .] 1]
            } else {
                set gated " gated"
            }
        }
        dict lappend branches $group$gated $arrival
    }
    puts [format "%-24s %6s %8s %8s %8s" branch flops earliest mean latest]
    foreach branch [lsort [dict keys $branches]] {
        set values [lsort -real [dict get $branches $branch]]
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        puts [format "%-24s %6d %8.3f %8.3f %8.3f" $branch [llength $values] [lindex $values 0] \
            [expr {$total / [llength $values]}] [lindex $values end]]
    }

    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    puts [format "%-52s %7s  %-40s %5s %7s %5s" flop arrival "leaf driver" sinks "wire um" depth]
    foreach {pin arrival} [concat [lrange $sorted 0 15] [lrange $sorted end-15 end]] {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        set inst [$driver getInst]
        puts [format "%-52s %7.3f  %-40s %5d %7.1f %5d" $pin $arrival \
            "[$inst getName] ([string range [[$inst getMaster] getName] 7 end])" \
            [expr {[llength [$net getITerms]] - 1}] $distance [llength [clock_path_cells $net]]]
    }
}

# Worst setup and hold slack over the data, reset and output pins of each flop, as a dict from flop to {setup hold}
proc register_slacks {registers} {
    set slacks {}
    foreach register $registers {
        set setup 1e9
        set hold 1e9
        foreach pin [get_pins -of_objects [get_cells $register]] {
            if {[string match */CLK [get_full_name $pin]]} continue
            foreach {property name} {slack_max setup slack_min hold} {
                set slack [get_property $pin $property]
                if {[string is double -strict $slack] && $slack < [set $name]} {
                    set $name $slack
                }
            }
        }
        dict set slacks $register [list $setup $hold]
    }
    return $slacks
}

# Earliest and latest flop below every load of the clk tree, as {earliest latest flops earliest_pin latest_pin} by
# load, and the flops below each load. A load is a flop's clock pin or the clock input of a tree cell, named as in the database. Tree nets that
# also reach pins other than clk flops (SRAM clocks through the tree's delay chains, the hclk mux's test input) are
# recorded as foreign. Returns the root nets.
proc clock_tree_spans {arrivals} {
    global clock_spans clock_children clock_foreign clock_path_cache clock_flops
    array unset clock_spans
    array unset clock_flops
    array unset clock_children
    array unset clock_foreign
    array unset clock_path_cache
    set roots {}
    dict for {pin arrival} $arrivals {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        while {1} {
            if {[info exists clock_spans($load)]} {
                lassign $clock_spans($load) low high count low_pin high_pin
                if {$arrival < $low} {
                    lassign [list $arrival $pin] low low_pin
                }
                if {$arrival > $high} {
                    lassign [list $arrival $pin] high high_pin
                }
                set clock_spans($load) [list $low $high [incr count] $low_pin $high_pin]
            } else {
                set clock_spans($load) [list $arrival $arrival 1 $pin $pin]
            }
            lappend clock_flops($load) $pin
            set net_name [$net getName]
            if {![info exists clock_children($net_name)] || $load ni $clock_children($net_name)} {
                lappend clock_children($net_name) $load
            }
            set cells [clock_path_cells $net]
            if {[llength $cells] < 2} {
                if {$net_name ni $roots} {
                    lappend roots $net_name
                }
                break
            }
            set inst [lindex $cells 0]
            set input [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set load [$inst getName]/$input
            set net [[$inst findITerm $input] getNet]
        }
    }
    foreach net_name [array names clock_children] {
        foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            # The tree's dummy loads drive nothing and may move with their net.
            if {[string match clkload* [$inst getName]] && ($output eq "NULL" || [$output getNet] eq "NULL")} continue
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {$name ni $clock_children($net_name)} {
                set clock_foreign($net_name) $name
            }
        }
    }
    return $roots
}

# Output net of a tree cell, by the name of its clock input; empty for a flop
proc clock_load_net {load} {
    set inst [[ord::get_db_block] findInst [file dirname $load]]
    foreach output {X GCLK} {
        set iterm [$inst findITerm $output]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

proc clock_load_foreign {load} {
    global clock_children clock_foreign
    set net [clock_load_net $load]
    if {$net eq "" || ![info exists clock_children($net)]} {
        return 0
    }
    if {[info exists clock_foreign($net)]} {
        return 1
    }
    foreach child $clock_children($net) {
        if {[clock_load_foreign $child]} {
            return 1
        }
    }
    return 0
}

# Delays that lift every flop below a net to the floor without passing the ceiling, as a list of
# {net loads need room}. A load is delayed whole where its flops leave room for the shortest delay and a margin and
# where it reaches clk flops alone, else the search goes down its tree. Loads of one net share a delay cell when
# their windows overlap.
proc clock_delay_moves {net floor ceiling margin shortest} {
    global clock_children clock_spans
    set moves {}
    set group {}
    foreach load $clock_children($net) {
        lassign $clock_spans($load) earliest latest
        set need [expr {$floor - $earliest}]
        if {$need <= 0.0} continue
        set room [expr {$ceiling - $latest}]
        set flop [expr {[clock_load_net $load] eq ""}]
        if {($flop || ![clock_load_foreign $load]) && $room >= max($need, $shortest) + $margin} {
            lappend group [list $load $need $room]
        } elseif {$flop} {
            error "flop $load needs [format %.3f $need] ns of delay with [format %.3f $room] ns of room"
        } else {
            lappend moves {*}[clock_delay_moves [clock_load_net $load] $floor $ceiling $margin $shortest]
        }
    }
    set group [lsort -real -decreasing -index 1 $group]
    while {[llength $group]} {
        set taken {}
        set rest {}
        foreach entry $group {
            lassign $entry load need room
            if {[llength $taken] == 0 || max($low, $need) <= min($high, $room)} {
                lappend taken $load
                set low [expr {[llength $taken] == 1 ? $need : max($low, $need)}]
                set high [expr {[llength $taken] == 1 ? $room : min($high, $room)}]
            } else {
                lappend rest $entry
            }
        }
        lappend moves [list $net $taken $low $high]
        set group $rest
    }
    return $moves
}

proc clock_arrival {pin scene} {
    set port [lindex [get_property [get_clocks clk] sources] 0]
    set pattern "^\\(clk \\^\\) r \\S+:(\\S+) f"
    sta::redirect_string_begin
    report_arrival $port -scene $scene -digits 4
    regexp -line $pattern [sta::redirect_string_end] line source
    sta::redirect_string_begin
    report_arrival $pin -scene $scene -digits 4
    regexp -line $pattern [sta::redirect_string_end] line arrival
    return [expr {$arrival - $source}]
}

# CLOCK SKEW BALANCING
# Flops earlier than the latest one less the target get a delay cell ahead of the highest tree pin whose flops can
# all take it, aimed 0.04 ns past the need (or at the middle of the window) for the wire that routing adds. The hclk
# and tck trees and the SRAM clocks are left as they are, and the latest flops are not sped up.
# The resizer estimates every net that insert_buffer touches on its own model, the global route in the ECO, which
# puts flops up to 0.33 ns earlier than the extraction on the upper tree nets. A delay is therefore taken
# as the change in delay from the moved pin down to its earliest flop, later passes work on the arrivals so
# predicted, and the extraction is read again at the end.
proc sink_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc balance_clock_skew {target_ns extraction} {
    global clock_spans clock_flops sink_slew_ns
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set arrivals [clock_arrivals slow]
    clock_branch_table $arrivals
    set skew_before [clock_skew_line "clk slow before balancing" $arrivals]
    clock_skew_line "clk fast before balancing" [clock_arrivals fast]
    clock_worst_line "worst slack before balancing"
    if {$skew_before <= $target_ns} {
        return
    }
    set registers {}
    dict for {pin arrival} $arrivals {
        lappend registers [get_full_name [get_cells -of_objects [get_pins $pin]]]
    }
    set slacks_before [register_slacks $registers]

    # A buffer on a single load adds about 0.15 ns at slow, so no delay goes where less room is left.
    set ladder {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set shortest 0.20
    set margin 0.04
    set ceiling [tcl::mathfunc::max {*}[dict values $arrivals]]
    set cell_count 0
    set pass 0
    while {[incr pass] <= 3} {
        set roots [clock_tree_spans $arrivals]
        if {[llength $roots] != 1} {
            error "clk flops hang on [llength $roots] roots: $roots"
        }
        set floor [expr {$ceiling - $target_ns}]
        set moves [clock_delay_moves [lindex $roots 0] $floor $ceiling $margin $shortest]
        if {[llength $moves] == 0} break
        puts [format "pass %d: %-36s %5s %6s %6s %6s  %s" $pass "tree net" loads need room delay cells]
        foreach move $moves {
            lassign $move net loads need room
            set aim [expr {min($need + $margin, ($need + $room) / 2.0)}]
            set low_load ""
            set x 0
            set y 0
            set pins {}
            foreach load $loads {
                set pin [sta::find_pin $load]
                lappend pins $pin
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
                if {$low_load eq "" || [lindex $clock_spans($load) 0] < [lindex $clock_spans($low_load) 0]} {
                    set low_load $load
                }
            }
            set low_pin [lindex $clock_spans($low_load) 3]
            set low_pin [get_pins $low_pin]
            set below [expr {[clock_arrival $low_pin slow] - [clock_arrival [sta::find_pin $low_load] slow]}]
            set count [llength $loads]
            set location [list [expr {$x / double($count) / $dbu}] [expr {$y / double($count) / $dbu}]]

            # Chain at the loads' centre, each cell the fastest of the ladder that reaches the aim. The cell that
            # drives register clock pins keeps their slew within sink_slew_ns at slow on the estimate, since a
            # dlygate4sd1_1 on four of them reads 0.704 ns at typical against sign-off's 150 ps. The rest
            # of the delay then comes from cells ahead of it, which drive one buffer input each.
            set cells {}
            set load_pins $pins
            set sink_pins [lmap pin $pins {expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]
            set delay 0.0
            while {$delay < $aim && [llength $cells] < 4} {
                insert_buffer -buffer_cell [lindex $ladder 0] -net [get_nets -of_objects [lindex $load_pins 0]] \
                    -load_pins $load_pins -location $location -buffer_name clkskew -net_name clkskew_net
                incr cell_count
                set name [[[[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getFirstOutput] getInst] getName]
                lappend cells $name
                set previous ""
                foreach master $ladder {
                    replace_cell [get_cells $name] $master
                    set delay [expr {[clock_arrival $low_pin slow] - [clock_arrival [get_pins $name/A] slow] - $below}]
                    if {($delay > $room - 0.01 || [sink_slew $sink_pins] > $sink_slew_ns) && $previous ne ""} {
                        replace_cell [get_cells $name] $previous
                        set delay [expr {[clock_arrival $low_pin slow] - [clock_arrival [get_pins $name/A] slow] - $below}]
                        break
                    }
                    if {$delay >= $aim} break
                    set previous $master
                }
                set load_pins [get_pins $name/A]
                set sink_pins {}
            }
            foreach load $loads {
                foreach pin $clock_flops($load) {
                    dict set arrivals $pin [expr {[dict get $arrivals $pin] + $delay}]
                }
            }
            puts [format "pass %d: %-36s %5d %6.3f %6.3f %6.3f  %s" $pass $net $count $need $room $delay \
                [join [lmap cell $cells {get_property [get_cells $cell] ref_name}] " "]]
        }
        if {[clock_skew_line "clk slow after pass $pass, predicted" $arrivals] <= $target_ns} break
    }
    clock_skew_line "clk slow after balancing, predicted" $arrivals
    clock_skew_line "clk slow after balancing, on the resizer's estimate" [clock_arrivals slow]

    # The extraction is read again over the resizer's estimate, so that the timing after this step sees the tree
    # nets that lost pins as they are still routed, and the new nets alone on the estimate.
    read_extracted $extraction
    clock_skew_line "clk slow after balancing" [clock_arrivals slow]

    # SLACK AROUND THE MOVED FLOPS
    # Hold losses are left to the hold repair that follows. Setup losses are listed for the sizing that follows.
    clock_skew_line "clk fast after balancing" [clock_arrivals fast]
    clock_worst_line "worst slack after balancing"
    set slacks_after [register_slacks $registers]
    set worse 0
    dict for {register slack} $slacks_before {
        lassign $slack setup hold
        lassign [dict get $slacks_after $register] setup_after hold_after
        foreach {kind old new} [list setup $setup $setup_after hold $hold $hold_after] {
            if {$new < 0.0 && $new < $old - 0.05} {
                puts [format "%s %s slack %.3f ns, was %.3f ns" $register $kind $new $old]
                incr worse
            }
        }
    }
    puts "$cell_count clock delay cells, $worse flop slacks more than 0.05 ns worse and negative"
}
