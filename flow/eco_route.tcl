# Procedures for the incremental routing of the ECO passes.

set eco_flow [file dirname [file normalize [info script]]]

# The detailed router reads a wire back from the database as straight segments, but ends a segment at a bend only
# when the next point has no extension (OpenROAD 26Q2, io::Parser::updateNetRouting). A bend into a point with an
# extension, as an extraction leaves at off-grid macro pins, is read as one diagonal segment, and the router stops
# on it (DRT-1010, run b3). This is the reader's walk, and it returns the diagonal segments that it would make.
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

# OpenRCX rewrites every signal wire of the block that it extracts: it drops the router's patches (132,309 on the
# routed database of run b4) and joins segments into the bends that the router misreads (702 nets). A detailed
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

# Global route of the changed nets, fill, detailed route and antenna repair, all in the session of the repair
proc route_changes {output} {
    global build
    # A few overflowing edges stopped the functional pass of run b6 here (GRT-0116) with 526 changed nets. The
    # detailed router clears such spots, and its violations are counted below, so the global route may end with them.
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_$output.rpt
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
