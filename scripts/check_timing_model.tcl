set build $::env(BUILD)
set corner $::env(CHECK_CORNER)
set model $::env(CHECK_MODEL)
set sdc $::env(CHECK_SDC)
set netlist $build/final.v
set parasitics $build/final_$corner.spef
set report_file $::env(CHECK_REPORT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Largest difference in slack between the model and the netlist, in ns. The model holds one clock-to-output per
# clock edge and output edge, the late one, so hold on a block output reads optimistic at the top by the spread of
# early and late arrival in the block's clock tree (16.7 ps at slow, 5.2 ps at fast on run b4, where the clock mux
# passes the late slew of its other input). Every other slack came within 1.1 ps.
set bounds {setup 0.002 hold 0.002 output_hold 0.020}

# Each interface with its clock and ports
set interfaces {
    stream_in  clk  {s_axis_tdata[*] s_axis_tid[*] s_axis_tvalid s_axis_tready}
    stream_out clk  {m_axis_tready m_axis_tdata[*] m_axis_tid[*] m_axis_tvalid}
    ahb        hclk {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hreadyout hresp hrdata[*]}
    tap        tck  {tms tdi tdo}
}

foreach file [list $model $sdc $netlist $parasitics] {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# LIBRARIES OF ONE CORNER
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach lib [lsort [glob $sram/lib/RM_IHPSG13_*_bm_bist_[lindex $suffix 1].lib]] {
    read_liberty $lib
}
read_liberty $model

# The model has no register to serve as the port budgets' reference pin, so the SDC is read as before the tree,
# with budgets from the clock ports, and the clocks are propagated after. The model carries no derate.
proc constrain {} {
    global sdc
    set ::clock_tree_built 0
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}

# Worst slack and its far end, for paths from an input or to an output on the interface clock: {setup hold}
proc measure {clock ports} {
    set found {}
    foreach port [get_ports $ports] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        foreach {check delay} {setup max hold min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -sort_by_slack -group_path_count 1]
                set far endpoint
            } else {
                set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -sort_by_slack -group_path_count 1]
                set far startpoint
            }
            if {[llength $paths]} {
                set path [lindex $paths 0]
                dict set found $name $check [list [get_property $path slack] [get_full_name [get_property $path $far]]]
            } else {
                dict set found $name $check {}
            }
        }
        dict set found $name direction $direction
    }
    return $found
}

# MODEL VIEW
# A wrapper with the block's ports and one instance of the model
set header [open $netlist r]
set ports {}
while {[gets $header line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
        lappend ports $direction [string trim $range] $name
    } elseif {[regexp {^\s*sg13g2_|^\s*RM_IHPSG13_} $line]} {
        break
    }
}
close $header
file mkdir [file dirname $report_file]
set wrapper [file rootname $report_file]_wrapper.v
set out [open $wrapper w]
set names {}
set connections {}
foreach {direction range name} $ports {
    lappend names $name
    lappend connections ".$name\($name\)"
}
puts $out "module squall_chn_model_top ([join $names {, }]);"
foreach {direction range name} $ports {
    puts $out "  $direction $range $name;"
}
puts $out "  squall_chn u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design squall_chn_model_top
if {[get_property [get_cells u_block] ref_name] ne "squall_chn"} {
    puts "FAIL: the wrapper did not link to the model"
    exit 1
}
constrain
set model_view {}
foreach {interface clock patterns} $interfaces {
    dict set model_view $interface [measure $clock $patterns]
}

# NETLIST VIEW
read_verilog $netlist
link_design squall_chn
read_spef $parasitics
constrain
# Every driver with a load must have parasitics. Unread inputs and the tree's dummy loads drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "FAIL: the parasitic annotation report could not be read"
    exit 1
}
set unannotated 0
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [expr {[string first / $name] < 0 ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr unannotated
        puts "unannotated driver with a load: $name"
    }
}
puts "parasitics: $listed drivers without, $unannotated of them with a load"
set netlist_view {}
foreach {interface clock patterns} $interfaces {
    dict set netlist_view $interface [measure $clock $patterns]
}

# COMPARISON
set report [open $report_file w]
set failures 0
set compared 0
puts $report [format "%-10s %-18s %-6s %-5s %9s %9s %8s  %s" interface port dir check netlist model diff_ps "netlist end"]
foreach {interface clock patterns} $interfaces {
    set worst {setup 0.0 hold 0.0 output_hold 0.0}
    set before $compared
    dict for {port netlist_results} [dict get $netlist_view $interface] {
        set model_results [dict get $model_view $interface $port]
        set direction [dict get $netlist_results direction]
        foreach check {setup hold} {
            set reference [dict get $netlist_results $check]
            set modelled [dict get $model_results $check]
            if {![llength $reference] && ![llength $modelled]} {
                continue
            }
            if {![llength $reference] || ![llength $modelled]} {
                puts "FAIL: $corner $port $check has a path only in the [expr {[llength $reference] ? {netlist} : {model}}]"
                incr failures
                continue
            }
            lassign $reference netlist_slack far
            set model_slack [lindex $modelled 0]
            set difference [expr {$model_slack - $netlist_slack}]
            incr compared
            puts $report [format "%-10s %-18s %-6s %-5s %9.4f %9.4f %8.1f  %s" $interface $port $direction $check \
                $netlist_slack $model_slack [expr {$difference * 1000.0}] $far]
            set kind [expr {$check eq "hold" && $direction eq "output" ? "output_hold" : $check}]
            if {abs($difference) > abs([dict get $worst $kind])} {
                dict set worst $kind $difference
            }
            set bound [dict get $bounds $kind]
            if {abs($difference) > $bound} {
                puts [format "FAIL: %s %s %s slack differs by %.1f ps, over %.0f ps (model %.4f, netlist %.4f ns)" $corner \
                    $port $check [expr {$difference * 1000.0}] [expr {$bound * 1000.0}] $model_slack $netlist_slack]
                incr failures
            }
        }
    }
    puts [format "%s %-10s %3d slacks, worst difference setup %+.1f ps, hold at inputs %+.1f ps, at outputs %+.1f ps" \
        $corner $interface [expr {$compared - $before}] [expr {[dict get $worst setup] * 1000.0}] \
        [expr {[dict get $worst hold] * 1000.0}] [expr {[dict get $worst output_hold] * 1000.0}]]
    if {$compared == $before} {
        puts "FAIL: $corner $interface has no path to compare"
        incr failures
    }
}
close $report

if {$unannotated} {
    puts "FAIL: $unannotated nets of the netlist have no parasitics from $parasitics"
    incr failures
}
puts [format "%s: %d slacks compared, bounds %.0f ps (%.0f ps for hold at outputs), %d failures" $corner $compared \
    [expr {[dict get $bounds setup] * 1000.0}] [expr {[dict get $bounds output_hold] * 1000.0}] $failures]
exit [expr {$failures > 0}]
