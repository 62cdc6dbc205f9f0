source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set corner $::env(HANDOFF_CORNER)

# One corner a session, since with both loaded a timing model takes the slow corner's clock-to-output at the fast
# one too. The port budgets' driving cell would count into every arc, so the inputs switch ideally instead.
read_db $build/final.odb
read_sdc $constraints/func.sdc
set_input_transition 0.0 [all_inputs]
read_spef -corner $corner $build/final_$corner.spef
file mkdir $build/handoff
write_timing_model -scene $corner -library_name squall_chn_$corner -cell_name squall_chn $build/handoff/squall_chn_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/handoff/squall_chn.lef
    file copy -force $build/final.v $build/final_slow.spef $build/final_fast.spef $build/final.gds $build/handoff/
    file copy -force $constraints/func.sdc $build/handoff/squall_chn_func.sdc
}
