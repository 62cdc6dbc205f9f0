source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_checkpoint groute
if {![grt::have_routes]} {
    error "groute.odb holds no global route"
}

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
write_db $build/route.odb

# ANTENNAS AFTER ROUTING
# The global route's repair leaves some nets over the ratio once the real wires are in, so diodes
# are added on the routed nets and the router runs again, up to three rounds. The filler cells make way for the
# diodes and are placed again after them.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/reports/antenna_route.rpt
write_db $build/route.odb
