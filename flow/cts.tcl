source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
load_checkpoint stitch
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CLOCK TREES
# clk, hclk and tck each get a tree through the clock muxes, the shift group gates and the synthesis clock gates.
# The kit's Liberty allows a fanout of 8, clock nets too, so leaves are clustered by 8 at most. The root buffers
# stand 200 um apart: at 100 um, a buffer every level and every 100 um gave 3.3 to 4.2 ns of insertion at slow
# (run b4), most of it in buffer delay, while 200 um of Metal3 adds only a few ps of wire delay to a buf_16. The trees
# carry no non-default rule (repair after the tree stops with ODB-0445 on one).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -repair_clock_nets -apply_ndr none

# TEST INPUT OF THE HCLK MUX
# The tree builder sees the hclk mux's test input as a sink of group clock 3 and pads it with a chain of delay
# buffers (2.1 ns at the fast corner in the trial tree), which made the hclk flops that late in the test modes.
# The chain is removed, as far as its buffers drive nothing else, so those flops follow group 3 directly.
set hclk_mux {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *hclk_mux* [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        lappend hclk_mux $inst
    }
}
if {[llength $hclk_mux] != 1} {
    error "found [llength $hclk_mux] hclk mux cells"
}
set delay_chain {}
set net [[lindex $hclk_mux 0] findITerm A1]
set net [$net getNet]
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} break
    if {[string match delaybuf* [$inst getName]]} {
        lappend delay_chain [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
}
puts "[llength $delay_chain] delay buffers removed ahead of the hclk mux's test input"
if {[llength $delay_chain]} {
    remove_buffers {*}$delay_chain
}
detailed_placement
write_db $build/cts_tree.odb

# PROPAGATED CLOCKS
# The constraints are read again with the tree built: clocks are propagated and the port budgets count from the
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup > $build/reports/cts_skew.txt
report_clock_latency >> $build/reports/cts_skew.txt
slack_line "after the tree"

# TAP BRANCH OF TCK
# The TAP and the shift-phase ring hang on tck directly, about 2.8 ns ahead of the flops that tck reaches through
# the clock mux and the group gates in the test modes. In capture that skew fell on the TAP's crossings into the
# MBIST controller, and hold repair there put delay cells on functional paths (func setup fell by 1.4 ns in run b1).
# The TAP branch gets delay cells at its root instead, until its mean arrival is within 0.3 ns of the core's.
proc driver_inst {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set clk_mux {}
set tap_clock_pins {}
set core_clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *u_clk_mux* [$inst getName]] && [string match sg13g2_mux2_* $master]} {
        lappend clk_mux $inst
    } elseif {[string match sg13g2_dfrbp* $master] && [[[$inst findITerm CLK] getNet] getFirstOutput] ne "NULL"} {
        if {![string match sg13g2_inv_* [[[driver_inst [[$inst findITerm CLK] getNet]] getMaster] getName]]} {
            lappend tap_clock_pins [$inst getName]/CLK
        }
    } elseif {[string match sg13g2_sdf* $master] && [llength $core_clock_pins] < 2000} {
        lappend core_clock_pins [$inst getName]/CLK
    }
}
if {[llength $clk_mux] != 1 || [llength $tap_clock_pins] == 0} {
    error "found [llength $clk_mux] clk mux cells and [llength $tap_clock_pins] TAP flops"
}

set test_path {}
set net [[[lindex $clk_mux 0] findITerm A1] getNet]
while {1} {
    dict set test_path [$net getName] 1
    set inst [driver_inst $net]
    if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
}
set branch_pin [[$block findInst [lindex [split [lindex $tap_clock_pins 0] /] 0]] findITerm CLK]
while {![dict exists $test_path [[$branch_pin getNet] getName]]} {
    set branch_pin [[driver_inst [$branch_pin getNet]] findITerm A]
}
set branch_root [[$branch_pin getInst] getName]
lassign [[$branch_pin getInst] getLocation] root_x root_y
set dbu [$block getDbUnitsPerMicron]

set core_mean [mean_arrival $core_clock_pins]
set tap_mean [mean_arrival $tap_clock_pins]
set load_pin $branch_pin
set delays 0
while {$tap_mean < $core_mean - 0.3 && $delays < 12} {
    incr delays
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [[$load_pin getInst] getName]/A] \
        -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
        -buffer_name tap_clock_delay -net_name tap_clock_delay
    set load_pin [[driver_inst [$load_pin getNet]] findITerm A]
    estimate_parasitics -placement
    set tap_mean [mean_arrival $tap_clock_pins]
}
puts [format "TAP branch at %s: %d delay cells, mean arrival %.3f ns against the core's %.3f ns at slow" \
    $branch_root $delays $tap_mean $core_mean]
detailed_placement
read_sdc $constraints/func.sdc
estimate_parasitics -placement
slack_line "after the TAP branch delay"

# REPAIR AFTER THE TREE
# Setup first, then hold at both corners with a margin of 0.03 ns.
repair_setup -placement -setup_margin 0.05 -repair_tns 100 -max_utilization 75
slack_line "after setup repair"
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10 -max_utilization 75
slack_line "after hold repair"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
slack_line "func after the tree and repair"

write_db $build/cts.odb
