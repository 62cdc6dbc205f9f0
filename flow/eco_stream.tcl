# Output registers that stand past a macro from their ports, moved beside the ports with the cells that feed only
# them, on the routed result of the register pull, ahead of the sizing. The placer puts most of the 20 output
# stream registers and their select gates north of syn_state while the m_axis pins lie south of it on the east
# edge, so the project's macro-path check finds hops past the macro among the 100 worst paths. A fence in
# placement removes the hops but costs setup elsewhere. This stage moves only the cells concerned, once the rest
# is routed, and the sizing after it times the cells on the extracted wires of the result, since the buffers of
# the ready select's fan-out then drive the longer nets of their moved loads.
#
# A register of the output stream (ports stream_ports) is moved when it drives its port, directly or through
# buffers, and the box between its Q pin and the port pin, widened by port_reach_um on each side, takes in part of
# a macro: the check's rule, widened so that the registers in the 20 um channel east of syn_state, which share
# the select gates with those behind the macro, move too. Other ports are left as they are: their registers are
# on no path among the check's worst. The cells of its fan-in that stand past a macro from the same port, and
# whose loads move or stand on the port's side, move with it, up to fanin_levels levels back; so do chains of
# cells past the macro between two cells of the port's side (detours). Registers go beside their ports, the other
# cells to the middle of the pins that pull them (moved cells already placed and cells on the port's side). A clock leaf buffer whose loads all move goes to
# the middle of its loads; a moved register on a leaf net shared with registers that stay is connected to the
# nearest leaf net of the same clock with room under the fanout limit. The moved cells are legalized with their
# neighbours, their nets routed again and extracted, as in the final ECO.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/macro_guides.tcl
set ::clock_tree_built 1
set input eco_pull
set output eco_stream
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
# Local guides are the box of a net's pins; across a macro they led the router onto its Metal4 and the Metal5
# straps, where Metal4 shorts over syn_state do not clear. The macro is 137 um tall, so nets that cross it take
# the global route.
set local_guide_um 100.0
read_extracted $input
slack_line "output stream on $input"

set stream_ports {m_axis_*}
set port_reach_um 25.0
set fanin_levels 4
set port_inset_um 20.0
set leaf_fanout_limit 8
# nets with more pins than this (resets, enables, scan enables) do not pull a cell
set pull_net_pins 24

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shrink [expr {round(1.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [expr {[$box xMin] + $shrink}] [expr {[$box yMin] + $shrink}] \
            [expr {[$box xMax] - $shrink}] [expr {[$box yMax] - $shrink}]]
    }
}

# The first macro inside the box of two points, widened by margin on each side, or an empty string
proc macro_between {x1 y1 x2 y2 {margin 0}} {
    global macros
    set low_x [expr {min($x1, $x2) - $margin}]
    set high_x [expr {max($x1, $x2) + $margin}]
    set low_y [expr {min($y1, $y2) - $margin}]
    set high_y [expr {max($y1, $y2) + $margin}]
    foreach macro $macros {
        lassign $macro name macro_low_x macro_low_y macro_high_x macro_high_y
        if {$low_x < $macro_high_x && $high_x > $macro_low_x && $low_y < $macro_high_y && $high_y > $macro_low_y} {
            return $name
        }
    }
    return ""
}
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
proc bterm_xy {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc is_clock_cell {inst} {
    set name [$inst getName]
    return [expr {[string match clkbuf* $name] || [string match clkload* $name] || [string match delaybuf* $name] ||
        [string match skewbuf* $name] || [string match u_clkrst.* $name] || [string match *lgcp* [[$inst getMaster] getName]]}]
}
proc um {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

# SEEDS
set moving [dict create]
set port_of [dict create]
set seeds {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set wanted 0
    foreach pattern $stream_ports {
        if {[string match $pattern [$bterm getName]]} {
            set wanted 1
        }
    }
    if {!$wanted} continue
    set driver [net_driver [$bterm getNet]]
    set hops 0
    while {$driver ne "" && [is_buffer [$driver getInst]] && $hops < 8} {
        set in_net [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$in_net eq "NULL" ? "" : [net_driver $in_net]}]
        incr hops
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential] || [is_clock_cell [$driver getInst]]} continue
    set reg [$driver getInst]
    lassign [iterm_xy $driver] rx ry
    lassign [bterm_xy $bterm] px py
    set macro [macro_between $rx $ry $px $py [expr {round($port_reach_um * $dbu)}]]
    if {$macro eq ""} continue
    dict set moving [$reg getName] $reg
    dict set port_of [$reg getName] [list $px $py]
    lappend seeds $reg
    puts "[$reg getName] at [um $rx] [um $ry] drives [$bterm getName] at [um $px] [um $py] past $macro"
}
puts "[llength $seeds] output stream registers stand past a macro from their ports"

# FAN-IN
# A fan-in cell moves when it stands past a macro from the port of a moving cell that it feeds, and every load of
# its output either moves or stands on the port's side of the macros already.
set levels [list $seeds]
for {set level 1} {$level <= $fanin_levels} {incr level} {
    set found {}
    foreach cell [lindex $levels end] {
        lassign [dict get $port_of [$cell getName]] px py
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set driver [net_driver [$iterm getNet]]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            set name [$inst getName]
            if {[dict exists $moving $name] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
                [is_clock_cell $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
            lassign [iterm_xy $driver] dx dy
            if {[macro_between $dx $dy $px $py [expr {round($port_reach_um * $dbu)}]] eq ""} continue
            set port_side 1
            foreach load [[$driver getNet] getITerms] {
                if {![$load isInputSignal] || [dict exists $moving [[$load getInst] getName]]} continue
                lassign [iterm_xy $load] lx ly
                if {[macro_between $lx $ly $px $py [expr {round($port_reach_um * $dbu)}]] ne ""} {
                    set port_side 0
                    break
                }
            }
            if {!$port_side || [llength [[$driver getNet] getBTerms]]} continue
            dict set moving $name $inst
            dict set port_of $name [list $px $py]
            lappend found $inst
        }
    }
    if {[llength $found] == 0} break
    lappend levels $found
    puts "fan-in level $level: [llength $found] cells move"
}

# DETOURS
# A cell past a macro whose inputs all come from the port's side and whose loads all stand there too, alone or in a
# chain of such cells, carries a net between two cells of the port's side around the macro (an or2 and a buffer
# that take the ready select north of syn_state and back). Such chains are looked for
# on the nets that the moving cells and their drivers drive, and move as well.
proc on_port_side {iterm px py} {
    global moving port_reach_um dbu
    if {[dict exists $moving [[$iterm getInst] getName]]} {
        return 1
    }
    lassign [iterm_xy $iterm] x y
    return [expr {[macro_between $x $y $px $py [expr {round($port_reach_um * $dbu)}]] eq ""}]
}
proc movable {inst} {
    return [expr {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![is_clock_cell $inst] &&
        [$inst getPlacementStatus] eq "PLACED" && ![string match ANTENNA* [$inst getName]]}]
}
set start_cells [dict create]
dict for {name inst} $moving {
    dict set start_cells $name $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "" && ![dict exists $moving [[$driver getInst] getName]]} {
            dict set start_cells [[$driver getInst] getName] [$driver getInst]
        }
    }
}
set detours {}
dict for {start_name start} $start_cells {
    set port [lindex [dict values $port_of] 0]
    if {[dict exists $port_of $start_name]} {
        set port [dict get $port_of $start_name]
    }
    lassign $port px py
    foreach out [$start getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "SIGNAL"} continue
        foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal] || [on_port_side $load $px $py] || ![movable [$load getInst]]} continue
            # follow the chain from this cell while it stays past the macro
            set chain {}
            set cell [$load getInst]
            set found 0
            while {[llength $chain] < 4} {
                lappend chain $cell
                set fed 1
                foreach iterm [$cell getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
                    set driver [net_driver [$iterm getNet]]
                    if {$driver eq "" || ([lsearch -exact $chain [$driver getInst]] < 0 && ![on_port_side $driver $px $py])} {
                        set fed 0
                    }
                }
                if {!$fed} break
                set chain_net ""
                foreach iterm [$cell getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set chain_net [$iterm getNet]
                    }
                }
                if {$chain_net eq "" || [llength [$chain_net getBTerms]]} break
                set away {}
                foreach sink [$chain_net getITerms] {
                    if {[$sink isInputSignal] && ![on_port_side $sink $px $py]} {
                        lappend away [$sink getInst]
                    }
                }
                if {[llength $away] == 0} {
                    set found 1
                    break
                }
                if {[llength $away] > 1 || ![movable [lindex $away 0]] ||
                    [lsearch -exact $chain [lindex $away 0]] >= 0} break
                set cell [lindex $away 0]
            }
            if {!$found} continue
            foreach cell $chain {
                if {[dict exists $moving [$cell getName]]} continue
                dict set moving [$cell getName] $cell
                dict set port_of [$cell getName] [list $px $py]
                lappend detours $cell
            }
            puts "detour moves: [lmap cell $chain {$cell getName}]"
        }
    }
}
puts "[llength $detours] cells of detours move"

# PLACES
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
# The place of a row site nearest to x y for a cell of the given width, with the row's orientation
proc snap {x y width} {
    global rows
    set best {}
    set best_distance {}
    foreach row $rows {
        lassign $row low row_y high site orient
        if {$high - $low < $width} continue
        set sx [expr {min(max($x, $low), $high - $width)}]
        set sx [expr {$low + (($sx - $low) / $site) * $site}]
        set distance [expr {abs($sx - $x) + abs($row_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $sx $row_y $orient]
            set best_distance $distance
        }
    }
    return $best
}
proc place_at {inst x y} {
    lassign [snap $x $y [[$inst getMaster] getWidth]] sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
}
# The middle of the pins on an instance's signal nets, small nets only, its own pins left out, and of those only
# the pins of moved cells already placed and of cells on the port's side of the macros: a cell still to move or
# one that stays past a macro does not pull.
set placed [dict create]
proc pull_point {inst} {
    global pull_net_pins placed moving port_of port_reach_um dbu
    lassign [dict get $port_of [$inst getName]] px py
    set margin [expr {round($port_reach_um * $dbu)}]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[$net getITermCount] + [$net getBTermCount] > $pull_net_pins} continue
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {[$other getInst] eq $inst} continue
            lassign [iterm_xy $other] x y
            if {[dict exists $moving $other_name]} {
                if {![dict exists $placed $other_name]} continue
            } elseif {[macro_between $x $y $px $py $margin] ne ""} {
                continue
            }
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [bterm_xy $bterm] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "pull_point: nothing pulls [$inst getName]"
    }
    return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

write_snapshot $build/${input}_stream_snapshot.txt
lassign [read_snapshot $build/${input}_stream_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]
remove_fillers
global_route -start_incremental

set core [$block getCoreArea]
set inset [expr {round($port_inset_um * $dbu)}]
foreach reg $seeds {
    lassign [dict get $port_of [$reg getName]] px py
    set x [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset - [[$reg getMaster] getWidth])}]
    set y [expr {min(max($py, [$core yMin]), [$core yMax])}]
    place_at $reg $x $y
    dict set placed [$reg getName] 1
}
# each level of the fan-in after the one that it feeds, pulled to the cells already moved; the detours last
foreach level [concat [lrange $levels 1 end] [list $detours]] {
    foreach inst $level {
        lassign [pull_point $inst] x y
        place_at $inst $x $y
        dict set placed [$inst getName] 1
    }
}

# CLOCKS
set leaves_moved 0
set reconnected 0
set clock_nets [dict create]
foreach reg $seeds {
    set clock_iterm [$reg findITerm CLK]
    set net [$clock_iterm getNet]
    if {$net ne "NULL"} {
        dict lappend clock_nets [$net getName] $reg
    }
}
dict for {net_name regs} $clock_nets {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {$iterm ne $driver} {
                lappend loads $iterm
            }
        }
    }
    set all_moving 1
    foreach iterm $loads {
        if {![dict exists $moving [[$iterm getInst] getName]]} {
            set all_moving 0
        }
    }
    set leaf [expr {$driver ne "" && [string match clkbuf_leaf_* [[$driver getInst] getName]]}]
    if {$all_moving && $leaf} {
        set sx 0.0
        set sy 0.0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set buffer [$driver getInst]
        place_at $buffer [expr {round($sx / [llength $loads])}] [expr {round($sy / [llength $loads])}]
        dict set moving [$buffer getName] $buffer
        incr leaves_moved
        puts "[$buffer getName] moves with its [llength $loads] loads"
        continue
    }
    # registers that share the net with cells that stay: the nearest leaf net of the same clock with room
    regsub {^clknet_(leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)} $net_name {} root
    foreach reg $regs {
        lassign [$reg getLocation] rx ry
        set best ""
        set best_distance ""
        foreach candidate [$block getNets] {
            set candidate_name [$candidate getName]
            if {![string match clknet_leaf_*_$root $candidate_name] || $candidate_name eq $net_name} continue
            set candidate_driver [net_driver $candidate]
            if {$candidate_driver eq "" || [$candidate getITermCount] - 1 >= $leaf_fanout_limit} continue
            lassign [[$candidate_driver getInst] getLocation] cx cy
            set distance [expr {abs($cx - $rx) + abs($cy - $ry)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "[$reg getName] keeps $net_name: no leaf net of $root with room"
            continue
        }
        set clock_iterm [$reg findITerm CLK]
        $clock_iterm disconnect
        $clock_iterm connect $best
        incr reconnected
        puts "[$reg getName] moves from $net_name to [$best getName], whose buffer stands [um $best_distance] um away"
    }
}
# CONTROL NETS
# The scan enable and the reset of a moved register come from buffer trees that span the die. Left on their nets,
# the moved registers drag those nets past the macro, and a buf_1 north of syn_state then drives its moved load
# over its capacitance limit in capture mode, which no functional check sees. Each such
# pin moves to the net of the same tree, below the same root, whose driver stands nearest to the register's new
# place with room under the fanout limit. A tree is followed up through buffers to its root, and down again.
set control_pins {SCE RESET_B}
proc tree_root {net} {
    set hops 0
    while {$hops < 32} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set up [[[$driver getInst] findITerm A] getNet]
        if {$up eq "NULL"} {
            return $net
        }
        set net $up
        incr hops
    }
    return $net
}
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst] || [[$iterm getMTerm] getName] ne "A"} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [lsearch -exact $found $out] < 0} {
                lappend found $out
                lappend queue $out
            }
        }
    }
    return $found
}
set trees [dict create]
set rewired 0
foreach reg $seeds {
    lassign [$reg getLocation] rx ry
    foreach pin_name $control_pins {
        set iterm [$reg findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set root [tree_root $net]
        if {![dict exists $trees [$root getName]]} {
            dict set trees [$root getName] [tree_nets $root]
        }
        set best ""
        set best_distance ""
        foreach candidate [dict get $trees [$root getName]] {
            set driver [net_driver $candidate]
            if {$driver eq "" || [llength [$candidate getBTerms]]} continue
            if {$candidate ne $net && [$candidate getITermCount] - 1 >= $leaf_fanout_limit} continue
            lassign [iterm_xy $driver] dx dy
            set distance [expr {abs($dx - $rx) + abs($dy - $ry)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq "" || $best eq $net} continue
        $iterm disconnect
        $iterm connect $best
        incr rewired
        puts "[$reg getName]/$pin_name moves from [$net getName] to [$best getName] of the tree of [$root getName], driven [um $best_distance] um away"
    }
}
puts "$rewired scan enable and reset pins moved to nearer nets of their trees"

puts "[dict size $moving] cells move: [llength $seeds] registers, [expr {[dict size $moving] - [llength $seeds] - [llength $detours] - $leaves_moved}] fan-in cells, [llength $detours] detour cells, $leaves_moved leaf buffers; $reconnected registers change leaf net"

shift_legalize $snapshot_insts 50.0
legalize_changes $snapshot_insts
check_placement -verbose
foreach reg $seeds {
    lassign [iterm_xy [$reg findITerm Q]] rx ry
    lassign [dict get $port_of [$reg getName]] px py
    set macro [macro_between $rx $ry $px $py]
    puts [format "%s now at %s %s, %s" [$reg getName] [um $rx] [um $ry] \
        [expr {$macro eq "" ? "no macro before its port" : "still past $macro"}]]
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
    error "the routing of the moved cells is not clean"
}
extract_corners $output
slack_line "output stream routed, extracted"

# HOLD
# The moved registers stand side by side at their ports, and their scan paths lose the wire that gave them hold
# (m_axis_tdata[13]_reg/Q to m_axis_tdata[15]_reg/SCD), while the sizing after this stage keeps the hold that it is
# given. Hold is repaired here on the extraction of the move, as in the final ECO, and the changed nets are routed
# again.
write_snapshot $build/${output}_hold_snapshot.txt
lassign [read_snapshot $build/${output}_hold_snapshot.txt] snapshot_insts snapshot_nets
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
    set violations [route_changes ${output}_hold $local_guide_um]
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
slack_line "output stream's hold repaired, routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_after.txt
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $build/reports/${output}_setup.txt
