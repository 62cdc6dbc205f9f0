# Local guides near the macros, for the ECO stages that route their changed nets again (sourced after
# eco_route.tcl). local_guides gives a net the box of its pins on every routing layer. Over a macro, Metal1 to
# Metal4 are the macro's obstruction and Metal5 carries the macro grid's straps, so a net whose box takes in part
# of a macro must cross the straps. Such a net, routed upright on Metal5 across the straps in local guides, keeps
# shorts with VDD and VSS through every router iteration. A net whose box, widened as local_guides widens it, takes
# in part of a macro keeps the incremental global route's guides instead, which go round the macro. A net that the
# global route left without guides takes local guides as before.
if {[info procs local_guides_everywhere] eq ""} {
    rename local_guides local_guides_everywhere
}
proc local_guides {max_um} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set kept {}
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
        # one global routing cell below and to the left, two above and to the right, as local_guides widens
        set x0 [expr {[tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] - $step_x}]
        set y0 [expr {[tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] - $step_y}]
        set x1 [expr {[tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] + 2 * $step_x}]
        set y1 [expr {[tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]] + 2 * $step_y}]
        foreach macro $macros {
            if {$x1 > [$macro xMin] && $x0 < [$macro xMax] && $y1 > [$macro yMin] && $y0 < [$macro yMax]} {
                set guides {}
                foreach guide [$net getGuides] {
                    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
                }
                if {[llength $guides] > 0} {
                    lappend kept [list $net $guides]
                }
                break
            }
        }
    }
    local_guides_everywhere $max_um
    foreach entry $kept {
        lassign $entry net guides
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer box congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $congested
        }
    }
    puts "[llength $kept] nets beside a macro keep the global route's guides"
}
