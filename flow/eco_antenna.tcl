# Antenna diodes at the gates that break the antenna ratio when it is decided layer by layer, on the routed result
# of the sizing. The kit's antenna deck, which sign-off reads, decides on the whole net whether a gate has a diode,
# so it counts a driver's diffusion that only a higher metal joins. Decided layer by layer (scripts/antenna_strict.sh),
# nets at SRAM address pins break the ratio of 200 on Metal3 or Metal4: the macros' gates and internal Metal2 on those nets are larger in the layout than in the LEF, which the router's
# own antenna repair reads, so the router repaired none of them.
#
# The gates are listed in flow/antenna_gates.txt, the table that the strict check writes. The cell under each gate
# (an SRAM or a standard cell) is found by the gate's place, the gate is traced to its input pin in the cell's own
# layout, and that pin gets an sg13g2_antennanp. A gate on a clock net is listed and left: this stage does not
# route clock wiring again. Each diode goes into one of the rows nearest to its pin, their cells moved aside; the
# rows outside the macros' 20 um halo are 92 to 100% full. The nets that gained a diode and those of the moved
# cells are routed again and extracted, as in the other ECO stages. A diode at every address pin would be legalized
# up to 100 um from its pin, so only the listed gates get one.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/macro_guides.tcl
set ::clock_tree_built 1
set input eco_size
set output eco_antenna
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set local_guide_um 100.0
read_extracted $input
slack_line "antenna diodes on $input"

set gate_list [file dirname [info script]]/antenna_gates.txt
set pin_share_um 5.0
# rows tried for a diode near its pin, and how far their cells may move aside
set shift_rows 12
set shift_um 60.0
# how far from its pin a diode may stand on a free site, if none of those rows has room
set search_um 120.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "sg13g2_antennanp is not in the libraries"
}

write_snapshot $build/${input}_antenna_snapshot.txt
lassign [read_snapshot $build/${input}_antenna_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]
remove_fillers
global_route -start_incremental

# Free sites: for each row segment, the spans that placed cells take. A diode goes to the free span nearest to its
# pin (Manhattan distance from the pin's centre to the diode's), within search_um, so that no other cell moves and
# no other net is routed again.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {[$box yMax] - [$box yMin]}]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
proc free_spot {px py width search} {
    global segments taken
    set best {}
    set best_cost {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1 site
        set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
        if {$dy > $search || $px < $x0 - $search || $px > $x1 + $search} continue
        # the free spans of this segment
        set spans {}
        if {[dict exists $taken $y0]} {
            foreach span [dict get $taken $y0] {
                if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
                    lappend spans $span
                }
            }
        }
        set edge $x0
        foreach span [concat [lsort -integer -index 0 $spans] [list [list $x1 $x1]]] {
            lassign $span low high
            if {$low - $edge >= $width} {
                # the site-aligned place in [edge, low - width] nearest to the pin
                set first [expr {$x0 + (($edge - $x0 + $site - 1) / $site) * $site}]
                set last [expr {$x0 + (($low - $width - $x0) / $site) * $site}]
                if {$first <= $last} {
                    set want [expr {$px - $width / 2}]
                    set x [expr {$x0 + (($want - $x0) / $site) * $site}]
                    set x [expr {min(max($x, $first), $last)}]
                    set cost [expr {abs($x + $width / 2 - $px) + $dy}]
                    if {$cost <= $search && ($best_cost eq {} || $cost < $best_cost)} {
                        set best [list $x $y0]
                        set best_cost $cost
                    }
                }
            }
            set edge [expr {max($edge, $high)}]
        }
    }
    return $best
}

# A place for a diode in one of the shift_rows row segments nearest to its pin, at the pin's x, with the cells of
# the row moved aside by up to shift_um (shift_legalize of the ECO stages): the rows are tried by their distance
# from the pin. Returns the place, or an empty list if none of them has room.
proc shift_spot {diode px py} {
    global segments shift_rows shift_um
    set width [[$diode getMaster] getWidth]
    set rows {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1 site
        if {$px < $x0 || $px + $width > $x1} continue
        set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
        set x [expr {$x0 + (($px - $width / 2 - $x0) / $site) * $site}]
        lappend rows [list $dy [expr {min(max($x, $x0), $x1 - $width)}] $y0]
    }
    foreach row [lrange [lsort -integer -index 0 $rows] 0 [expr {$shift_rows - 1}]] {
        lassign $row dy x y
        $diode setLocation $x $y
        # every other cell as it stands now counts as unchanged
        set now {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {$inst ne $diode} {
                dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            }
        }
        if {[shift_legalize $now $shift_um] == 1} {
            return [$diode getLocation]
        }
    }
    return {}
}

# The gates: x0 y0 x1 y1 in um, then the ratio and the rules
set gates {}
set in [open $gate_list]
while {[gets $in line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line x0 y0 x1 y1 ratio
    if {![string is double -strict $x0] || ![string is double -strict $y1] || ![string is double -strict $ratio]} {
        error "$gate_list: unparsed line: $line"
    }
    lappend gates [list [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}] $ratio]
}
close $in
if {![llength $gates]} {
    error "$gate_list lists no gate"
}

# The cell under each gate, and the input pin whose net the gate is on: pin key -> {inst net x y}. The gate's place
# is taken into the cell's own coordinates and traced in the cell's own layout (scripts/gate_pins.py), since the
# SRAM address gates stand up to 25 um along the edge from their pins, so the pin nearest to a gate along x is often
# another one. A gate on a clock net is listed and left: this stage does not route
# clock wiring again.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        dict set clock_nets [$net getName] 1
    }
}
foreach net [get_nets -quiet -of_objects [get_pins -quiet -hierarchical */CLK]] {
    dict set clock_nets [get_full_name $net] 1
}
# the point x y (dbu) in the cell's own coordinates, in um
proc cell_point {inst x y} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    switch [$inst getOrient] {
        R0 { set lx [expr {$x - [$box xMin]}]; set ly [expr {$y - [$box yMin]}] }
        MX { set lx [expr {$x - [$box xMin]}]; set ly [expr {[$box yMax] - $y}] }
        MY { set lx [expr {[$box xMax] - $x}]; set ly [expr {$y - [$box yMin]}] }
        R180 { set lx [expr {[$box xMax] - $x}]; set ly [expr {[$box yMax] - $y}] }
        default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
    }
    return [format "%.3f,%.3f" [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set tracer [file normalize [file dirname [info script]]/../scripts/gate_pins.py]
set targets {}
set left {}
set found_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set box [$inst getBBox]
    foreach gate $gates {
        lassign $gate gx gy ratio
        if {$gx < [$box xMin] || $gx >= [$box xMax] || $gy < [$box yMin] || $gy >= [$box yMax]} continue
        incr found_gates
        set where [format "gate at %.3f %.3f (ratio %s) under %s" [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] \
            $ratio [$inst getName]]
        set gds [expr {[$master isBlock] ? "$sram/gds/[$master getName].gds" : "$platform/gds/sg13g2_stdcell.gds"}]
        set point [cell_point $inst $gx $gy]
        if {[catch {exec $python $tracer $gds [$master getName] $point} traced]} {
            error "$where: the gate's pin was not found in the cell's layout: $traced"
        }
        set pin_name [lindex $traced 1]
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            error "$where: the layout gives pin $pin_name, which is no connected input of the cell"
        }
        set net [$iterm getNet]
        if {[dict exists $clock_nets [$net getName]]} {
            puts "$where: pin $pin_name, on clock net [$net getName], left as it is"
            lappend left $where
            continue
        }
        set pin [$iterm getBBox]
        dict set targets [$inst getName]/$pin_name [list $inst $net [expr {([$pin xMin] + [$pin xMax]) / 2}] \
            [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        puts "$where: pin $pin_name on [$net getName]"
    }
}
if {$found_gates < [llength $gates]} {
    error "[expr {[llength $gates] - $found_gates}] gates lie under no cell"
}

set diodes 0
set shared 0
set served {}
foreach key [lsort [dict keys $targets]] {
    lassign [dict get $targets $key] inst net px py
    # a pin of the same net on the same cell within pin_share_um shares the diode
    set near 0
    foreach done $served {
        lassign $done done_inst done_net dx dy
        if {$done_inst eq $inst && $done_net eq $net && abs($dx - $px) + abs($dy - $py) <= $pin_share_um * $dbu} {
            set near 1
        }
    }
    if {$near} {
        incr shared
        continue
    }
    lappend served [list $inst $net $px $py]
    set diode [odb::dbInst_create $block $diode_master "antdiode_$diodes"]
    $diode setPlacementStatus PLACED
    set spot [shift_spot $diode $px $py]
    if {$spot eq {}} {
        set spot [free_spot $px $py [$diode_master getWidth] [expr {round($search_um * $dbu)}]]
        if {$spot eq {}} {
            error "no free site within $search_um um of $key"
        }
        lassign $spot x y
        $diode setLocation $x $y
        puts "antdiode_$diodes: no room in the $shift_rows rows nearest to its pin, put on the nearest free site"
    }
    lassign [$diode getLocation] x y
    dict lappend taken $y [list $x [expr {$x + [$diode_master getWidth]}]]
    [$diode findITerm A] connect $net
    puts "antdiode_$diodes at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] for $key on [$net getName]"
    incr diodes
}
puts "$diodes diodes added; $shared pins share a diode with a pin of the same net"

legalize_changes $snapshot_insts
check_placement -verbose
# how far each diode landed from the pin that it serves; the macro halo is 20 um
set far_um 48.0
set far 0
set worst 0
foreach inst [$block getInsts] {
    if {![string match antdiode_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    set dbox [$inst getBBox]
    set best 1e12
    foreach done $served {
        lassign $done done_inst done_net px py
        if {$done_net ne $net} continue
        set distance [expr {abs($px - ([$dbox xMin] + [$dbox xMax]) / 2) + abs($py - ([$dbox yMin] + [$dbox yMax]) / 2)}]
        set best [expr {min($best, $distance)}]
    }
    set worst [expr {max($worst, $best)}]
    if {$best > $far_um * $dbu} {
        incr far
    }
    puts [format "%s placed %.1f um from its pin" [$inst getName] [expr {double($best) / $dbu}]]
}
puts [format "diodes placed: the farthest %.1f um from its pin, %d farther than %.0f um" [expr {double($worst) / $dbu}] \
    $far $far_um]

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
    error "the routing of the antenna diodes is not clean"
}
extract_corners $output
slack_line "antenna diodes routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_after.txt
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $build/reports/${output}_setup.txt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $build/reports/${output}_hold.txt
