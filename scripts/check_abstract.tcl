set build $::env(BUILD)
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build/handoff/squall_chn.lef"}]
set models [glob -nocomplain $build/handoff/squall_chn_*.lib]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $lef
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster squall_chn]] ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    puts "FAIL: $lef has no macro squall_chn"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "macro squall_chn %s, %.2f x %.2f um" [$master getType] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[$master getType] ne "BLOCK"} {
    fail "squall_chn is of class [$master getType], not BLOCK"
}

# PINS BY LAYER AND EDGE
proc edge {box} {
    global width height
    if {[$box yMin] <= 0} { return south }
    if {[$box yMax] >= $height} { return north }
    if {[$box xMin] <= 0} { return west }
    if {[$box xMax] >= $width} { return east }
    return inside
}

set counts {}
set pins {}
set signals {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            dict incr counts "$type [$mterm getIoType] $layer [edge $box]"
            lappend pins [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
            incr shapes
        }
    }
    if {$type eq "POWER" || $type eq "GROUND"} {
        if {$shapes != 6} {
            fail "$name has $shapes shapes, not the six taps"
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1" || [edge $box] ni {north south}} {
                    fail "$name has a shape on [[$box getTechLayer] getName] at the [edge $box] edge"
                }
            }
        }
    } else {
        lappend signals $name
        if {$shapes == 0} {
            fail "$name has no shape"
        }
    }
}
foreach key [lsort [dict keys $counts]] {
    puts [format "pins %-40s %4d" $key [dict get $counts $key]]
}
foreach supply {POWER GROUND} {
    if {![dict exists $counts "$supply INOUT TopMetal1 north"] || ![dict exists $counts "$supply INOUT TopMetal1 south"]} {
        fail "no $supply pin on TopMetal1 at the north or south edge"
    } elseif {[dict get $counts "$supply INOUT TopMetal1 north"] != 3 || [dict get $counts "$supply INOUT TopMetal1 south"] != 3} {
        fail "$supply has not three taps at each of the north and south edges"
    }
}

# OBSTRUCTIONS
set covered {}
set overlaps 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr covered $layer
    foreach pin $pins {
        lassign $pin pin_layer x_low y_low x_high y_high name
        if {$pin_layer eq $layer && [$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
            incr overlaps
            if {$overlaps <= 5} {
                fail "an obstruction on $layer covers pin $name"
            }
        }
    }
}
foreach layer [lsort [dict keys $covered]] {
    puts [format "obstruction %-10s %4d rectangles" $layer [dict get $covered $layer]]
}
if {$overlaps} {
    fail "$overlaps obstruction rectangles cover a pin of their layer"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $covered $layer]} {
        fail "no obstruction on $layer"
    }
}
if {[dict exists $covered TopMetal2]} {
    fail "an obstruction on TopMetal2, which belongs to the chip"
}

# SAME PINS AS THE TIMING MODELS
if {![llength $models]} {
    fail "no timing model beside $lef"
}
foreach model $models {
    set in [open $model r]
    set names [lsort [lmap {-> name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} [read $in]] {set name}]]
    close $in
    set missing {}
    foreach name $names {
        if {$name ni $signals} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $signals {
        if {$name ni $names} {
            lappend extra $name
        }
    }
    if {[llength $missing] || [llength $extra]} {
        fail "[file tail $model] and the LEF differ: only in the model [lrange $missing 0 9], only in the LEF [lrange $extra 0 9]"
    } else {
        puts "[file tail $model]: the same [llength $names] signal pins as the LEF"
    }
}

puts "abstract check of [file tail $lef]: [llength $signals] signal pins, $failures failures"
exit [expr {$failures > 0}]
