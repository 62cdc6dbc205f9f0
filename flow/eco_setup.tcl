# Setup repair with buffers on the result of the useful skew. Sign-off s9 on run b11 left three endpoints:
# sin_a_high[20] at -0.149 ns, whose D net is a 32 fF wire driven by an xnor2_1 (0.447 ns, 0.44 ns slew, and a
# setup time of 0.457 ns at the sdfrbpq_1 behind it), and cos_a_low[23] and [24] at -0.014 and -0.004 ns, whose
# shared D net takes 34.5 fF from a nand2_2. The kit has xnor2 at one strength only and nand2 up to 2, so the final
# ECO's sizing could not help, and its setup repair inserts no buffer. Here the resizer may buffer too, on the
# extraction, with registers, clock cells and the useful-skew cells kept; the few endpoints within the margin are
# all that it works on. The changed nets are routed again and extracted, as in the final ECO.
# Not in the Makefile's chain: on b11's database it read +0.048 ns estimated and -0.109 ns routed and extracted,
# with local guides over every span (b12) and up to 300 um (b13) alike (record e4).
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_route.tcl
set ::clock_tree_built 1
set input eco_skew
set output eco_setup
read_db $build/$input.odb
set_dont_use $dont_use
read_sdc $constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
# Nets within this span take local guides, longer ones the incremental global route's. The repair touches long
# nets (the repair buffers of a high-fanout register's tree are wire buffers hundreds of um apart), whose local
# guides would cover much of the die, as in the port ECO's first try (record e4).
set local_guide_um 300.0
read_extracted $input
slack_line "setup buffering on $input"

write_snapshot $build/${input}_setup_snapshot.txt
lassign [read_snapshot $build/${input}_setup_snapshot.txt] snapshot_insts snapshot_nets
set signatures [wire_signatures]
remove_fillers
global_route -start_incremental

set kept [all_registers -cells]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[string match sg13g2_*lgcp* [get_property $inst ref_name]] || [string match clkbuf* $name] ||
        [string match clkleaf* $name] || [string match delaybuf* $name] || [string match skewbuf* $name] ||
        [string match u_clkrst.* $name]} {
        lappend kept $inst
    }
}
puts "[llength $kept] registers and clock cells kept"
# The resizer needs a source for the nets that it builds (EST-0027 without one): the placement estimate, with
# the extraction read after it for every net that it holds.
estimate_parasitics -placement
read_extracted $input
set_dont_touch $kept
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 75 -skip_gate_cloning \
    -skip_buffer_removal
slack_line "after setup repair, new nets estimated"
unset_dont_touch $kept

shift_legalize $snapshot_insts 20.0
legalize_changes $snapshot_insts
check_placement -verbose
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
    error "the routing of the setup repair is not clean"
}
extract_corners $output
slack_line "setup repair routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical_after.txt
