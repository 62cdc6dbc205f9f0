source [file dirname [info script]]/setup.tcl
load_checkpoint place
source $platform/setRC.tcl
set reports $build/reports

# TIMING
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $reports/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $reports/hold_$corner.txt
}
set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "cells %d area %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" $cells $cell_area \
    $macro_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# CONGESTION
# A global route of the placed design estimates the overflow; the checkpoint is not changed.
# The trial placement's route left Metal4 and Metal5 at 5% and 6% and ran long nets on Metal2 and Metal3, which
# have two to four times their resistance. Tighter adjustments low down send long nets up, as the detailed
# router will want them.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose

# The placement is judged on this estimate, with layer values fitted to the sign-off extraction (record e2), since
# the placement estimate cannot see the detours around the macros that carried most of run b4's miss.
source [file dirname [info script]]/estimate_rc.tcl
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 \
    > $reports/setup_slow_global_route.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/hold_fast_global_route.txt
puts $summary [format "global route slow setup wns %.3f tns %.3f, fast hold wns %.3f tns %.3f" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
close $summary

# LAYOUT PICTURE
write_def $build/place.def
set lefs [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef [lsort [glob $sram/lef/RM_IHPSG13_*_bm_bist.lef]]]
exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_image.py $build/place.def $build/place.png {*}$lefs
