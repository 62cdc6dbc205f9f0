# Procedures for the incremental routing of the ECO passes.

set eco_flow [file dirname [file normalize [info script]]]

# The detailed router reads a wire back from the database as straight segments, but ends a segment at a bend only
# when the next point has no extension (OpenROAD 26Q2, io::Parser::updateNetRouting). A bend into a point with an
# extension, as an extraction leaves at off-grid macro pins, is read as one diagonal segment, and the router stops
# on it (DRT-1010). This is the reader's walk, and it returns the diagonal segments that it would make.
proc misread_segments {wire} {
    global wire_decoder
    if {![info exists wire_decoder]} {
        set wire_decoder [odb::dbWireDecoder]
    }
    set decoder $wire_decoder
    $decoder begin $wire
    set opcode [$decoder next]
    set found {}
    set bend 0
    lassign {-1 -1 -1 -1 -1 -1} begin_x begin_y end_x end_y next_x next_y
    # opcodes: 0 to 3 path and junction, 4 point, 5 point with extension, 6 and 7 vias, 12 end
    while {$opcode != 12} {
        if {$bend} {
            set has_begin 1
            set begin_x $end_x
            set begin_y $end_y
        } else {
            set has_begin 0
        }
        set has_end 0
        set bend 0
        set done 0
        while {!$done} {
            if {$opcode == 4 || $opcode == 5} {
                lassign [$decoder getPoint] x y
                if {$has_begin} {
                    lassign [list $x $y 1] end_x end_y has_end
                } else {
                    lassign [list $x $y 1] begin_x begin_y has_begin
                }
            } elseif {($opcode == 6 || $opcode == 7) && !$has_begin} {
                lassign [list $next_x $next_y 1] begin_x begin_y has_begin
            }
            set opcode [$decoder next]
            if {$opcode == 4 && $has_end} {
                set x [lindex [$decoder getPoint] 0]
                set bend [expr {($begin_x == $end_x) != ($end_x == $x)}]
            }
            if {$opcode <= 3 || $opcode == 6 || $opcode == 7 || $opcode == 12 || $bend} {
                if {$has_end} {
                    lassign [list $end_x $end_y] next_x next_y
                } else {
                    lassign [list $begin_x $begin_y] next_x next_y
                }
                set done 1
            }
        }
        if {$has_end && $begin_x != $end_x && $begin_y != $end_y} {
            lappend found [list $begin_x $begin_y $end_x $end_y]
        }
    }
    return $found
}

# Opcode and shape counts of every signal wire, to find wires that a repair edited in place
proc wire_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            dict set signatures [$net getName] [list [$wire length] [$wire count]]
        }
    }
    return $signatures
}

# OpenRCX rewrites every signal wire of the block that it extracts: it drops the router's patches and joins
# segments into the bends that the router misreads. A detailed
# route after an extraction in the same session therefore starts from broken wires. Extraction runs in an OpenROAD
# process of its own on the written database, and this session reads the SPEF files that it leaves.
proc extract_apart {database name} {
    global build eco_flow
    set script $build/extract_$name.tcl
    set out [open $script w]
    puts $out "source $eco_flow/setup.tcl"
    puts $out "source $eco_flow/repair.tcl"
    puts $out "read_db $build/$database.odb"
    puts $out "rename_nets_apart"
    puts $out "extract_corners $name"
    close $out
    exec openroad -no_init -no_splash -exit $script > $build/logs/extract_$name.log 2>@1
    read_extracted $name
}

# Removes the wires that the detailed router must draw again: nets that gained or lost a pin, nets on a cell that
# was added, resized or moved, wires that changed since the snapshot, and wires that the router would misread.
proc clear_changed_wires {snapshot_insts snapshot_nets signatures} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot_insts $name] &&
            [dict get $snapshot_insts $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] moved
            }
        }
    }
    set misread 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $changed $name]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        if {![dict exists $snapshot_nets $name] || [dict get $snapshot_nets $name] ne [lsort $pins]} {
            dict set changed $name pins
        } elseif {![dict exists $signatures $name] || [dict get $signatures $name] ne [list [$wire length] [$wire count]]} {
            dict set changed $name wire
        } elseif {[llength [misread_segments $wire]]} {
            dict set changed $name misread
            incr misread
        }
    }
    set cleared 0
    foreach name [dict keys $changed] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "[dict size $changed] nets changed, $cleared wires cleared, $misread of them misread by the router"
    return [dict size $changed]
}

# Guides for the short nets that an ECO routes again, in place of the global router's. Its incremental route
# counts the wires of every net that stays, so in the rotator of the synthesis lattice it finds no capacity and
# detours: a net whose three pins lie within 50 um can get guides 230 um away and back, and 20 times its wire. A
# net whose pins span at
# most max_um gets its pins' box, widened by one global routing cell and aligned to them, on every routing layer,
# with the via guides between them; the detailed router then finds its tracks there, moving others if it must.
proc local_guides {max_um} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set die [$block getDieArea]
    set layers {}
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        lappend layers [$tech findLayer $name]
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getTermCount] < 2} continue
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes $box
                }
            }
        }
        set x0 [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]
        set y0 [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]
        set y1 [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
        if {($x1 - $x0) + ($y1 - $y0) > $max_um * $dbu} continue
        set x0 [expr {max([lindex $xs 0], ($x0 - [lindex $xs 0]) / $step_x * $step_x + [lindex $xs 0] - $step_x)}]
        set y0 [expr {max([lindex $ys 0], ($y0 - [lindex $ys 0]) / $step_y * $step_y + [lindex $ys 0] - $step_y)}]
        set x1 [expr {min([$die xMax], (($x1 - [lindex $xs 0]) / $step_x + 2) * $step_x + [lindex $xs 0])}]
        set y1 [expr {min([$die yMax], (($y1 - [lindex $ys 0]) / $step_y + 2) * $step_y + [lindex $ys 0])}]
        $net clearGuides
        for {set i 0} {$i < [llength $layers]} {incr i} {
            set layer [lindex $layers $i]
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
            if {$i + 1 < [llength $layers]} {
                odb::dbGuide_create $net $layer [lindex $layers [expr {$i + 1}]] [odb::new_Rect $x0 $y0 $x1 $y1] 0
            }
        }
        incr count
    }
    puts "$count nets given local guides"
}

# The detailed router refuses guides that the global router marked congested (DRT-0352). With local guides, the
# antenna repair's own global route of the nets that gained a diode can leave such guides after a clean detailed
# route. Those nets take local guides, and the marks are dropped.
proc clear_congested_guides {local_um} {
    local_guides $local_um
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set marked {}
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend marked [list [$guide getLayer] [$guide getViaLayer] [$guide getBox]]
                odb::dbGuide_destroy $guide
            }
        }
        foreach entry $marked {
            lassign $entry layer via_layer box
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
            incr count
        }
    }
    puts "$count guides marked congested taken as they are"
}

# Global route of the changed nets, fill, detailed route and antenna repair, all in the session of the repair. With
# local_um above zero, the nets that span at most that many um take local guides.
proc route_changes {output {local_um 0}} {
    global build
    # A few overflowing edges can stop a pass of several hundred changed nets here (GRT-0116). The
    # detailed router clears such spots, and its violations are counted below, so the global route may end with them.
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_$output.rpt
    if {$local_um > 0} {
        local_guides $local_um
    }
    set unrouted 0
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
            incr unrouted
            if {[llength [$net getGuides]] == 0} {
                incr unguided
            }
        }
    }
    puts "$unrouted nets to route, $unguided of them without a global route"
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set route_args [list -output_drc $build/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
        if {$local_um > 0} {
            clear_congested_guides $local_um
        }
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file $build/reports/antenna_$output.rpt
    set violations [detailed_route_num_drvs]
    puts "$output: $violations routing violations"
    return $violations
}

# Room in the row for cells that an ECO resized or added. With every other cell locked, the legalizer moves resized
# cells up to 115 um from their places, since the rotator's rows have no free span as wide as the larger cell
# nearby, and the moved cells then route far slower than the sizing saw. Here the neighbours in the same row move aside instead: the cells of a
# window around each changed cell are packed in their order, each as near its place as the others allow, and the
# window grows a cell at a time on each side up to max_um. Clock tree cells and locked cells bound a window. What does
# not fit is left to the legalizer. Returns the number of cells placed so.
proc shift_legalize {snapshot max_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set max_span [expr {round($max_um * $dbu)}]
    # row segments by their y
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    # cells by row y, and the changed ones
    set rows {}
    set changed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} continue
        lassign [$inst getLocation] x y
        set name [$inst getName]
        set wall [expr {[$inst getPlacementStatus] ne "PLACED" ||
            [string match {clkbuf*} $name] || [string match {clkleaf*} $name] || [string match {delaybuf*} $name] ||
            [string match {clkload*} $name] || [string match {u_clkrst.*} $name] || [string match {*lgcp*} [$master getName]]}]
        dict lappend rows $y [list $x [$master getWidth] $inst $wall]
        if {![dict exists $snapshot $name] ||
            [dict get $snapshot $name] ne [list [$master getName] $x $y [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    set placed 0
    set failed 0
    set moved_cells 0
    foreach inst $changed {
        lassign [$inst getLocation] cx cy
        if {![dict exists $segments $cy] || ![dict exists $rows $cy]} {
            incr failed
            continue
        }
        set seg {}
        foreach s [dict get $segments $cy] {
            if {$cx >= [lindex $s 0] && $cx < [lindex $s 1]} {
                set seg $s
            }
        }
        if {$seg eq {}} {
            incr failed
            continue
        }
        lassign $seg seg_low seg_high site
        # a cell that the repair added may stand off the site grid
        set cx [expr {$seg_low + (($cx - $seg_low) / $site) * $site}]
        # the cells of this segment in their order, the changed one among them
        set cells {}
        foreach cell [dict get $rows $cy] {
            if {[lindex $cell 2] eq $inst} {
                lset cell 0 $cx
            }
            if {[lindex $cell 0] >= $seg_low && [lindex $cell 0] < $seg_high} {
                lappend cells $cell
            }
        }
        set cells [lsort -integer -index 0 $cells]
        set index -1
        for {set i 0} {$i < [llength $cells]} {incr i} {
            if {[lindex $cells $i 2] eq $inst} {
                set index $i
            }
        }
        if {$index < 0} {
            incr failed
            continue
        }
        # widen the window until its cells fit between its bounds
        set solution {}
        set low $index
        set high $index
        while {1} {
            set left_bound [expr {$low == 0 ? $seg_low : [lindex $cells [expr {$low - 1}] 0] + [lindex $cells [expr {$low - 1}] 1]}]
            set right_bound [expr {$high == [llength $cells] - 1 ? $seg_high : [lindex $cells [expr {$high + 1}] 0]}]
            set width 0
            for {set i $low} {$i <= $high} {incr i} {
                incr width [lindex $cells $i 1]
            }
            if {$width <= $right_bound - $left_bound} {
                # forward pass: each cell at its place or after the one before; backward pass: within the right bound
                set xs {}
                set end $left_bound
                for {set i $low} {$i <= $high} {incr i} {
                    set x [expr {max([lindex $cells $i 0], $end)}]
                    lappend xs $x
                    set end [expr {$x + [lindex $cells $i 1]}]
                }
                set start $right_bound
                for {set i $high} {$i >= $low} {incr i -1} {
                    set k [expr {$i - $low}]
                    set x [expr {min([lindex $xs $k], $start - [lindex $cells $i 1])}]
                    lset xs $k $x
                    set start $x
                }
                set solution $xs
                break
            }
            # grow on the side whose next cell is nearer, within max_span of the changed cell and up to walls
            set can_low [expr {$low > 0 && ![lindex $cells [expr {$low - 1}] 3] &&
                $cx - [lindex $cells [expr {$low - 1}] 0] <= $max_span}]
            set can_high [expr {$high < [llength $cells] - 1 && ![lindex $cells [expr {$high + 1}] 3] &&
                [lindex $cells [expr {$high + 1}] 0] - $cx <= $max_span}]
            if {$can_low && (!$can_high || $cx - [lindex $cells [expr {$low - 1}] 0] <= [lindex $cells [expr {$high + 1}] 0] - $cx)} {
                incr low -1
            } elseif {$can_high} {
                incr high
            } else {
                break
            }
        }
        if {$solution eq {}} {
            incr failed
            continue
        }
        set row_cells [dict get $rows $cy]
        for {set i $low} {$i <= $high} {incr i} {
            set x [lindex $solution [expr {$i - $low}]]
            set cell [lindex $cells $i]
            if {($x - $seg_low) % $site != 0} {
                error "shift_legalize: [[lindex $cell 2] getName] off the site grid at $x"
            }
            if {$x != [lindex [[lindex $cell 2] getLocation] 0]} {
                [lindex $cell 2] setLocation $x $cy
                if {[lindex $cell 2] ne $inst} {
                    incr moved_cells
                }
            }
        }
        # the row's list with the new places
        set new_row {}
        foreach cell $row_cells {
            lassign [[lindex $cell 2] getLocation] x y
            lappend new_row [lreplace $cell 0 0 $x]
        }
        dict set rows $cy $new_row
        incr placed
    }
    puts "shift_legalize: $placed of [llength $changed] changed cells given room in their rows, $moved_cells neighbours moved aside, $failed left to the legalizer"
    return $placed
}
