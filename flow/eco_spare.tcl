# Spare cells and decoupling cells in the free sites of the routed result of the antenna stage, the last stage that
# moves a cell. Both go into sites that no cell takes and that no routed Metal1 reaches, so that no cell moves and
# no wire but the spares' tie nets is drawn again. A decap cell's supply shapes fill most of its Metal1, and a
# router patch or via enclosure in a free site would short to them or break the spacing rule.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/macro_guides.tcl
set ::clock_tree_built 1
set input eco_antenna
set output eco_spare
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set local_guide_um 100.0
read_extracted $input
slack_line "spare and decoupling cells on $input"

write_snapshot $build/${input}_spare_snapshot.txt
lassign [read_snapshot $build/${input}_spare_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# RESERVE
# One cluster at each point of a square grid that falls on a row, every kind in each (Spare cells in the
# specification). Every spare with inputs has a tie cell of its own.
set cluster_pitch_um 220.0
set cluster_mix {
    sg13g2_sdfrbpq_1 2
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_nand2_2 2
    sg13g2_nor2_2 2
    sg13g2_buf_2 1
    sg13g2_inv_2 2
    sg13g2_tiehi 1
}
set search_um 150.0
# Metal1 of a routed wire this near a site keeps spare and decap cells out of it (M1 spacing 0.18 um)
set metal1_margin_um 0.2

# FREE SITES
# Row segments by their y, and the spans that placed cells take
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [tcl::mathfunc::min {*}[dict keys $rows]]
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Routed Metal1 and Via1 of the signal nets, as spans along each row that they reach. The path iterator gives
# segments and vias, and the decoder the router's patches, each beside the point before it.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set margin [expr {round($metal1_margin_um * $dbu)}]
proc keep_free {x0 y0 x1 y1} {
    global taken margin row_origin row_height metal1_shapes
    set low [expr {($y0 - $margin - $row_origin) / $row_height}]
    set high [expr {($y1 + $margin - 1 - $row_origin) / $row_height}]
    for {set i $low} {$i <= $high} {incr i} {
        dict lappend taken [expr {$row_origin + $i * $row_height}] [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
    }
    incr metal1_shapes
}
set metal1_shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {[$via getBottomLayer] ne $metal1} continue
            } elseif {[$shape getTechLayer] ne $metal1} {
                continue
            }
            keep_free [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
    # opcodes: 0 to 2 path, junction and short, 4 and 5 points, 8 rectangle, 12 end
    $decoder begin $wire
    set layer NULL
    set opcode [$decoder next]
    while {$opcode != 12} {
        if {$opcode <= 2 || $opcode == 6 || $opcode == 7} {
            set layer [$decoder getLayer]
        } elseif {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] point_x point_y
        } elseif {$opcode == 8 && $layer eq $metal1} {
            lassign [$decoder getRect] dx0 dy0 dx1 dy1
            keep_free [expr {$point_x + $dx0}] [expr {$point_y + $dy0}] [expr {$point_x + $dx1}] [expr {$point_y + $dy1}]
        }
        set opcode [$decoder next]
    }
}
puts "$metal1_shapes routed Metal1 and Via1 shapes keep their sites free"

# Open spans of each row: y -> {x0 x1 site origin orient}, site-aligned, sorted by x
proc open_spans {} {
    global rows taken
    set spans {}
    foreach y [lsort -integer [dict keys $rows]] {
        set busy {}
        if {[dict exists $taken $y]} {
            set busy [lsort -integer -index 0 [dict get $taken $y]]
        }
        set list {}
        foreach segment [dict get $rows $y] {
            lassign $segment x0 x1 site orient
            set edge $x0
            foreach span [concat $busy [list [list $x1 $x1]]] {
                lassign $span low high
                if {$high <= $x0} continue
                set first [expr {$x0 + (($edge - $x0 + $site - 1) / $site) * $site}]
                set last [expr {$x0 + ((min($low, $x1) - $x0) / $site) * $site}]
                if {$last > $first} {
                    lappend list [list $first $last $site $x0 $orient]
                }
                set edge [expr {max($edge, $high)}]
                if {$edge >= $x1} break
            }
        }
        dict set spans $y [lsort -integer -index 0 $list]
    }
    return $spans
}
set spans [open_spans]

# The open place nearest to a point for a cell of this width, taken out of its span
proc take_spot {px py width search} {
    global spans
    set best {}
    set best_cost {}
    dict for {y list} $spans {
        set dy [expr {abs($y - $py)}]
        if {$dy > $search} continue
        set index 0
        foreach span $list {
            lassign $span first last site
            if {$last - $first >= $width && $first <= $px + $search && $last >= $px - $search} {
                set x [expr {$first + (max(0, $px - $width / 2 - $first) / $site) * $site}]
                set x [expr {min($x, $last - $width)}]
                set cost [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$best_cost eq {} || $cost < $best_cost} {
                    set best [list $x $y $index]
                    set best_cost $cost
                }
            }
            incr index
        }
    }
    if {$best eq {}} {
        return {}
    }
    lassign $best x y index
    set list [dict get $spans $y]
    lassign [lindex $list $index] first last site origin orient
    set pieces {}
    if {$x > $first} {
        lappend pieces [list $first $x $site $origin $orient]
    }
    if {$last > $x + $width} {
        lappend pieces [list [expr {$x + $width}] $last $site $origin $orient]
    }
    dict set spans $y [lreplace $list $index $index {*}$pieces]
    return [list $x $y $orient]
}

# SPARE CLUSTERS
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_ANTENNACELL"} {
        incr cells
    }
}
set pitch [expr {round($cluster_pitch_um * $dbu)}]
set search [expr {round($search_um * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        if {![dict exists $rows $row_y]} continue
        foreach segment [dict get $rows $row_y] {
            if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
                lappend points [list $x $row_y]
                break
            }
        }
    }
}

# Open row length in bins of 20 um, to find room for a whole cluster: the cluster's point moves to the nearest
# window of three by two bins with one and a half times the cluster's width open, and room for each flop in a
# span of its own
set bin [expr {round(20.0 * $dbu)}]
set flop_width [[$db findMaster sg13g2_sdfrbpq_1] getWidth]
set room {}
set flop_room {}
dict for {y list} $spans {
    set by [expr {($y - [$core yMin]) / $bin}]
    foreach span $list {
        lassign $span first last
        set bx [expr {(($first + $last) / 2 - [$core xMin]) / $bin}]
        dict incr flop_room $bx,$by [expr {($last - $first) / $flop_width}]
        for {set x $first} {$x < $last} {set x $next} {
            set bx [expr {($x - [$core xMin]) / $bin}]
            set next [expr {min($last, [$core xMin] + ($bx + 1) * $bin)}]
            dict incr room $bx,$by [expr {$next - $x}]
        }
    }
}
set cluster_width 0
foreach {master_name count} $cluster_mix {
    set master [$db findMaster $master_name]
    incr cluster_width [expr {$count * [$master getWidth]}]
    if {[llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getIoType}] INPUT]]} {
        incr cluster_width [expr {$count * [[$db findMaster sg13g2_tielo] getWidth]}]
    }
}
proc roomy_point {px py} {
    global room flop_room bin core cluster_width search
    set cx [expr {($px - [$core xMin]) / $bin}]
    set cy [expr {($py - [$core yMin]) / $bin}]
    set reach [expr {$search / $bin}]
    set best {}
    set best_cost {}
    for {set bx [expr {$cx - $reach}]} {$bx <= $cx + $reach} {incr bx} {
        for {set by [expr {$cy - $reach}]} {$by <= $cy + $reach} {incr by} {
            set open 0
            set flops 0
            foreach dx {-1 0 1} {
                foreach dy {0 1} {
                    set key [expr {$bx + $dx}],[expr {$by + $dy}]
                    if {[dict exists $room $key]} {
                        incr open [dict get $room $key]
                    }
                    if {[dict exists $flop_room $key]} {
                        incr flops [dict get $flop_room $key]
                    }
                }
            }
            set cost [expr {abs($bx - $cx) + abs($by - $cy)}]
            if {$open >= 3 * $cluster_width / 2 && $flops >= 2 && ($best_cost eq {} || $cost < $best_cost)} {
                set best [list [expr {[$core xMin] + $bx * $bin + $bin / 2}] [expr {[$core yMin] + ($by + 1) * $bin}]]
                set best_cost $cost
            }
        }
    }
    return $best
}

set tie_master [$db findMaster sg13g2_tielo]
set spare_count 0
set tie_count 0
set cluster 0
set moved 0
set spread 0
foreach point $points {
    lassign $point grid_x grid_y
    set roomy [roomy_point $grid_x $grid_y]
    if {$roomy eq {}} {
        error "cluster $cluster: no window with room for the cluster within $search_um um of its grid point"
    }
    lassign $roomy px py
    set moved [expr {max($moved, abs($px - $grid_x) + abs($py - $grid_y))}]
    set tie_index 0
    foreach {master_name count} $cluster_mix {
        set master [$db findMaster $master_name]
        for {set i 0} {$i < $count} {incr i} {
            set spot [take_spot $px $py [$master getWidth] $search]
            if {$spot eq {}} {
                error "cluster $cluster: no open site within $search_um um of ([expr {double($px) / $dbu}], [expr {double($py) / $dbu}]) for $master_name"
            }
            lassign $spot x y orient
            set spread [expr {max($spread, abs($x + [$master getWidth] / 2 - $px) + abs($y - $py))}]
            set kind [string map {sg13g2_ {}} $master_name]
            set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$i"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr spare_count

            # its own tie cell, in the open site nearest to it, so that the tie net stays within a few sites
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend inputs $iterm
                }
            }
            if {![llength $inputs]} continue
            set spot [take_spot [expr {$x + [$master getWidth] / 2}] $y [$tie_master getWidth] $search]
            if {$spot eq {}} {
                error "[$inst getName]: no open site for its tie cell"
            }
            lassign $spot tie_x tie_y tie_orient
            set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tielo_$tie_index"]
            $tie setOrient $tie_orient
            $tie setLocation $tie_x $tie_y
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block "spare_${cluster}_tie_$tie_index"]
            [$tie findITerm L_LO] connect $net
            foreach iterm $inputs {
                $iterm connect $net
            }
            incr tie_index
            incr tie_count
        }
    }

    incr cluster
}
puts [format "%d spare cells in %d clusters on a %.0f um grid, %d tie cells; %d standard cells before them (%.2f%%)" \
    $spare_count $cluster $cluster_pitch_um $tie_count $cells [expr {100.0 * $spare_count / $cells}]]
puts [format "cluster centres up to %.1f um from their grid points, cells up to %.1f um from their centres" \
    [expr {double($moved) / $dbu}] [expr {double($spread) / $dbu}]]

# DECOUPLING CELLS
# Every open span, widest cell first. A span too short for a decap cell, or kept free by routed Metal1, takes fill.
set decap_masters [list [$db findMaster sg13g2_decap_8] [$db findMaster sg13g2_decap_4]]
set decap_counts {}
set decap_area 0
set index 0
dict for {y list} $spans {
    foreach span $list {
        lassign $span first last site origin orient
        set x $first
        foreach master $decap_masters {
            set width [$master getWidth]
            while {$x + $width <= $last} {
                set inst [odb::dbInst_create $block $master "decap_$index"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                dict incr decap_counts [$master getName]
                incr decap_area [expr {$width * $row_height}]
                incr x $width
                incr index
            }
        }
    }
}
dict for {name count} $decap_counts {
    puts "$count $name"
}
puts [format "%d decap cells, %.0f um2" $index [expr {double($decap_area) / $dbu / $dbu}]]

global_connect
check_placement -verbose
set violations 0
if {[clear_changed_wires $snapshot_insts $snapshot_nets $signatures]} {
    set violations [route_changes $output $local_guide_um]
} else {
    global_route -end_incremental
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}
set rerouted 0
dict for {name signature} [wire_signatures] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] ne $signature} {
        incr rerouted
    }
}
puts "$rerouted nets of $input drawn again by the router"
rename_nets_apart
write_db $build/$output.odb
if {$violations} {
    error "the routing of the spare cells' tie nets is not clean"
}
extract_corners $output
slack_line "spare and decoupling cells routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_after.txt
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $build/reports/${output}_setup.txt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $build/reports/${output}_hold.txt
