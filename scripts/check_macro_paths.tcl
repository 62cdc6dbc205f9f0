set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD)/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(BUILD)/final_slow.spef"}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 100}]
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "FAIL: $file does not exist"
        exit 1
    }
}
source [file normalize [file dirname [info script]]/../flow/setup.tcl]
read_db $database
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
read_spef -corner slow $spef

# MACRO BOXES
# A net between two cells of a path must not pass a macro. A wire that runs from one side of a macro to the other
# has the macro inside the box of its two pins, so each driver-to-load hop is tested against every macro, shrunk by
# 1 um so that a macro pin on the box's edge does not count.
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
if {[llength $macros] == 0} {
    puts "FAIL: no macros in $database"
    exit 1
}

proc pin_location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    return [list $x $y]
}

# WORST PATHS
# The worst paths of every group, sorted together. Each path is read from its launching register's clock pin on, or
# from its input port, since the clock trees may cross the macros on Metal5.
set ends {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count $path_count -sort_by_slack] {
    lappend ends [list [$end slack] $end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]
if {[llength $ends] == 0} {
    puts "FAIL: no timing paths found"
    exit 1
}

proc launch_index {pins} {
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set pin [lindex $pins $index]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {([$master isSequential] || [$master isBlock]) && ![string match *lgcp* [$master getName]] &&
            [get_full_name [get_cells -of_objects [lindex $pins [expr {$index + 1}]]]] eq [get_full_name $cell]} {
            return $index
        }
    }
    return 0
}

set failures [dict create]
set hops 0
foreach item $ends {
    lassign $item slack end
    set previous {}
    set pins [lreverse [[$end path] pins]]
    foreach pin [lrange $pins [launch_index $pins] end] {
        if {[get_property $pin is_port]} {
            set previous {}
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "input" && $previous ne ""} {
            incr hops
            lassign [pin_location $previous] x1 y1
            lassign [pin_location $pin] x2 y2
            set low_x [expr {min($x1, $x2)}]
            set high_x [expr {max($x1, $x2)}]
            set low_y [expr {min($y1, $y2)}]
            set high_y [expr {max($y1, $y2)}]
            foreach macro $macros {
                lassign $macro name macro_low_x macro_low_y macro_high_x macro_high_y
                if {$low_x < $macro_high_x && $high_x > $macro_low_x && $low_y < $macro_high_y && $high_y > $macro_low_y} {
                    set hop "[get_full_name $previous] -> [get_full_name $pin] passes $name"
                    if {![dict exists $failures $hop]} {
                        dict set failures $hop [sta::format_time $slack 3]
                    }
                }
            }
        }
        if {$direction eq "output"} {
            set previous $pin
        }
    }
}

puts "[llength $ends] paths, $hops driver-to-load hops tested against [llength $macros] macros"
dict for {hop slack} $failures {
    puts "FAIL: $hop (worst path slack $slack ns)"
}
if {[dict size $failures]} {
    exit 1
}
puts "check-macro-paths passed"
