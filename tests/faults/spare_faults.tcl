# Deliberate spare-cell faults: three copies of the database, each of which check_spares.tcl must fail.
source [file normalize [file dirname [info script]]/../../flow/setup.tcl]
read_db $::env(FAULT_INPUT)
file mkdir $build/fault
set block [ord::get_db_block]

# UNTIED INPUT
set pin [[$block findInst spare_3_nand2_2_0] findITerm B]
set tie [$pin getNet]
$pin disconnect
write_db $build/fault/spare_untied.odb
$pin connect $tie

# LOADED OUTPUT
# A spare inverter drives the select of the spare mux beside it in place of its tie net.
set output [[$block findInst spare_4_inv_2_0] findITerm Y]
set select [[$block findInst spare_4_mux2_1_0] findITerm S]
set tie [$select getNet]
set patch [odb::dbNet_create $block spare_fault_patch]
$output connect $patch
$select disconnect
$select connect $patch
write_db $build/fault/spare_loaded.odb
$select disconnect
$select connect $tie
$output disconnect
odb::dbNet_destroy $patch

# MISSING CLUSTER
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_7_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "cluster 7 removed, $removed cells"
write_db $build/fault/spare_missing.odb
