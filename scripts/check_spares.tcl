# Spare-cell reserve of the final database against Spare cells in the specification. With SPARE_LIST set, the
# list of the spare cells is written there once every check passes.
set build $::env(BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

# SPECIFICATION
set clusters_expected 50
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
set tie_fanout 8
set cluster_radius_um 45.0
set reach_um 350.0
set share_range {0.8 1.5}

# SPARE CELLS BY CLUSTER
set cells 0
set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} continue
    set name [$inst getName]
    if {[regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} $name -> cluster kind index]} {
        dict lappend members $cluster $inst
    } else {
        incr cells
    }
}
if {[dict size $members] != $clusters_expected} {
    lappend failures "[dict size $members] spare clusters, the specification has $clusters_expected"
}

proc spare_of {inst} {
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    return $cluster
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spares 0
set ties 0
set positions {}
set radius [expr {round($cluster_radius_um * $dbu)}]
dict for {cluster insts} $members {
    set counts {}
    set inputs 0
    foreach inst $insts {
        dict incr counts [[$inst getMaster] getName]
    }
    foreach {master_name count} $cluster_mix {
        set found [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
        if {$found != $count} {
            lappend failures "cluster $cluster has $found $master_name, the specification $count"
        }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set fx [expr {$sum_x / [llength $insts]}]
    set fy [expr {$sum_y / [llength $insts]}]

    foreach inst $insts {
        set name [$inst getName]
        set master [$inst getMaster]
        set is_tie [expr {[$master getName] eq "sg13g2_tielo"}]
        if {$is_tie} {
            incr ties
        } else {
            incr spares
            lassign [center $inst] x y
            dict lappend positions [$master getName] [list $x $y]
        }

        # place
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
            lappend failures "$name is not placed"
        } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend failures "$name lies outside the core"
        } else {
            lassign [center $inst] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance > $radius} {
                lappend failures [format "%s stands %.1f um from its cluster's centre, over %.0f um" $name \
                    [expr {double($distance) / $dbu}] $cluster_radius_um]
            }
        }

        # pins
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin $name/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT"} {
                incr inputs
                if {$net eq "NULL"} {
                    lappend failures "$pin is not tied"
                    continue
                }
                set drivers {}
                foreach other [$net getITerms] {
                    if {[$other getIoType] eq "OUTPUT"} {
                        lappend drivers $other
                    }
                }
                set driver [lindex $drivers 0]
                if {[llength $drivers] != 1 || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo" ||
                    [spare_of [$driver getInst]] ne $cluster || [llength [$net getBTerms]]} {
                    lappend failures "$pin is on [$net getName], which no tie cell of cluster $cluster alone drives"
                }
            } elseif {$is_tie} {
                if {$net eq "NULL"} {
                    lappend failures "tie cell $name drives nothing"
                    continue
                }
                set loads [expr {[llength [$net getITerms]] - 1}]
                if {$loads > $tie_fanout} {
                    lappend failures "tie cell $name drives $loads inputs, over $tie_fanout"
                }
                set served [lsort -unique [lmap other [$net getITerms] {
                    expr {$other eq $iterm ? [continue] : [[$other getInst] getName]}
                }]]
                if {[llength $served] > 1} {
                    lappend failures "tie cell $name serves [llength $served] spare cells, not one"
                }
                foreach other [$net getITerms] {
                    if {$other ne $iterm && ([$other getIoType] ne "INPUT" || ![string match spare_* [[$other getInst] getName]] ||
                        [spare_of [$other getInst]] ne $cluster)} {
                        lappend failures "tie net [$net getName] reaches [[$other getInst] getName]/[[$other getMTerm] getName], which is no spare input of cluster $cluster"
                    }
                }
            } elseif {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
                lappend failures "output $pin is loaded ([$net getName])"
            }
        }
    }
    set ties_expected 0
    foreach inst $insts {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} continue
        if {[llength [lsearch -all [lmap iterm [$inst getITerms] {$iterm getIoType}] INPUT]]} {
            incr ties_expected
        }
    }
    set ties_found [expr {[dict exists $counts sg13g2_tielo] ? [dict get $counts sg13g2_tielo] : 0}]
    if {$ties_found != $ties_expected} {
        lappend failures "cluster $cluster has $ties_found tie cells for $ties_expected spare cells with inputs"
    }
}
set share [expr {$cells ? 100.0 * $spares / $cells : 0.0}]
puts [format "spare cells: %d in %d clusters, %d tie cells, %.2f%% of %d standard cells" $spares [dict size $members] \
    $ties $share $cells]
if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
    lappend failures [format "spare cells take %.2f%% of the standard cells, outside %.1f%% to %.1f%%" $share {*}$share_range]
}

# REACH
# Points every 20 um along every fifth row, the distance to the nearest spare of each kind (Manhattan)
set step [expr {round(20.0 * $dbu)}]
set reach [expr {round($reach_um * $dbu)}]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax]
}]]
set levels [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
set sampled {}
foreach level [lmap {a b c d e} $levels {set a}] {
    dict set sampled $level 1
}
foreach {master_name count} $cluster_mix {
    if {![dict exists $positions $master_name]} {
        lappend failures "no spare $master_name at all"
        continue
    }
    set places [dict get $positions $master_name]
    set worst 0
    set worst_at {}
    foreach row $rows {
        lassign $row x0 y x1
        if {![dict exists $sampled $y]} continue
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
            set nearest {}
            foreach place $places {
                set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
                if {$nearest eq {} || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at [list $x $y]
            }
        }
    }
    puts [format "reach %s: %.0f um at most, from (%.0f, %.0f)" $master_name [expr {double($worst) / $dbu}] \
        [expr {double([lindex $worst_at 0]) / $dbu}] [expr {double([lindex $worst_at 1]) / $dbu}]]
    if {$worst > $reach} {
        lappend failures [format "a row point at (%.0f, %.0f) is %.0f um from the nearest %s, over %.0f um" \
            [expr {double([lindex $worst_at 0]) / $dbu}] [expr {double([lindex $worst_at 1]) / $dbu}] \
            [expr {double($worst) / $dbu}] $master_name $reach_um]
    }
}

# RESULT
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "check-spares failed: [llength $failures] failures"
}
if {[info exists ::env(SPARE_LIST)]} {
    set out [open $::env(SPARE_LIST) w]
    puts $out "# instance cell x_um y_um orientation cluster"
    foreach cluster [lsort -integer [dict keys $members]] {
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $members $cluster]] {
            lassign [$inst getLocation] x y
            puts $out [format "%s %s %.2f %.2f %s %s" [$inst getName] [[$inst getMaster] getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $cluster]
        }
    }
    close $out
    puts "spare list: $::env(SPARE_LIST)"
}
puts "check-spares passed"
