source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
load_checkpoint eco_spare
source $platform/setRC.tcl

rename_nets_apart

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
global_connect
check_antennas -report_file $build/reports/antenna_final.rpt
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

# EXTRACTION AND TIMING
extract_corners final
set summary [open $build/reports/final_summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $build/reports/final_hold.txt
