source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
load_checkpoint hold_capture
source $platform/setRC.tcl

# FUNCTIONAL SETUP AFTER THE TEST-MODE HOLD REPAIR
estimate_parasitics -placement
slack_line "func after the test-mode hold repair"

# GLOBAL ROUTE
# Metal2 is kept clear for pin access, since a crowded Metal2 slows detailed routing most in this kit. Metal3 keeps
# 60% of its tracks, since at 50% the vector sets' nets into the synthesis lanes' fence overflow its west edge.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
global_route -congestion_report_file $build/reports/congestion_route.rpt -verbose
estimate_parasitics -global_routing
slack_line "global route"

# REPAIR AT GLOBAL ROUTE
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
# The rebuffer chains are left here: remove_buffers on a globally routed database crashed in the router's net
# removal (signal 11 in grt::GlobalRouter::removeNet).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization 75
slack_line "after setup repair"
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10 -max_utilization 75
slack_line "after hold repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $build/reports/antenna_global_route.rpt

# FILL
# Filler cells go in before detailed routing, where they stay clean. Decap cells are left out.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
slack_line "global route after repair"
write_guides $build/route.guide
write_db $build/groute.odb
