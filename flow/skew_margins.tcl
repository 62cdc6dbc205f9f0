# Hold margins of one test mode for the useful-skew ECO (eco_skew.tcl): for every register, the worst hold slack
# at its D and SCD pins and through its Q pin, over both corners, on the extraction of the ECO's input. A register
# whose clock the ECO delays loses hold at D and SCD; one whose clock it advances loses hold through Q. The mode is
# taken from MODE (shift or capture); the functional mode is timed by eco_skew.tcl itself.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
set input eco_ports
set mode $::env(MODE)
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/$mode.sdc
source $platform/setRC.tcl
read_extracted $input
slack_line "$mode on $input"

set out [open $build/reports/skew_margins_$mode.txt w]
set count 0
foreach cell [all_registers -cells] {
    set row [list [get_full_name $cell]]
    foreach name {D SCD Q} {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==$name"]
        lappend row [expr {$pin eq "" ? "none" : [get_property $pin slack_min]}]
    }
    puts $out $row
    incr count
}
close $out
puts "$mode: hold margins of $count registers written"
