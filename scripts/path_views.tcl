source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/repair.tcl
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $view}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set out_dir $views_dir/$label
file mkdir $out_dir

# Estimates each net of a file (name and factor a line) again with its wire resistance and capacitance scaled
# by its factor, such as its routed length over its Steiner length
proc scale_nets {file} {
    set groups [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign $line name factor
        dict lappend groups [format %.2f $factor] $name
    }
    close $in
    set rc {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend rc $corner [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
            [expr {[est::wire_signal_capacitance $scene] * 1e6}]
    }
    set scaled 0
    dict for {factor names} $groups {
        foreach {corner resistance capacitance} $rc {
            set_wire_rc -signal -corner $corner -resistance [expr {$resistance * $factor}] \
                -capacitance [expr {$capacitance * $factor}]
        }
        foreach name $names {
            set net [get_nets -quiet $name]
            if {[llength $net] == 1} {
                est::estimate_parasitic_net $net
                incr scaled
            }
        }
    }
    foreach {corner resistance capacitance} $rc {
        set_wire_rc -signal -corner $corner -resistance $resistance -capacitance $capacitance
    }
    puts "$scaled nets estimated again with their factors from $file"
}

# PARASITICS
switch $view {
    extracted {
        set ::clock_tree_built 1
        load_checkpoint route
        # The extraction of the run was written after these nets took their suffix (flow/eco.tcl).
        rename_nets_apart
        read_extracted route
    }
    global {
        set ::clock_tree_built 1
        load_checkpoint groute
        source $platform/setRC.tcl
        if {[info exists ::env(RC_SCRIPT)] && $::env(RC_SCRIPT) ne ""} {
            source $::env(RC_SCRIPT)
        }
        global_route -start_incremental
        estimate_parasitics -global_routing
    }
    placement {
        set ::clock_tree_built 1
        load_checkpoint groute
        source $platform/setRC.tcl
        if {[info exists ::env(RC_SCRIPT)] && $::env(RC_SCRIPT) ne ""} {
            source $::env(RC_SCRIPT)
        }
        if {[llength [info procs estimate_placement]]} {
            estimate_placement {*}[expr {[info exists ::env(CROSSING_FACTOR)] ? $::env(CROSSING_FACTOR) : ""}]
        } else {
            estimate_parasitics -placement
        }
        if {[info exists ::env(DETOUR_FACTORS)] && $::env(DETOUR_FACTORS) ne ""} {
            scale_nets $::env(DETOUR_FACTORS)
        }
    }
    placed {
        load_checkpoint place
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
    placed_global {
        # The trial global route of the placement stage, as flow/report.tcl runs it
        load_checkpoint place
        source $platform/setRC.tcl
        if {[info exists ::env(RC_SCRIPT)] && $::env(RC_SCRIPT) ne ""} {
            source $::env(RC_SCRIPT)
        }
        set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.5
        set_global_routing_layer_adjustment Metal4-Metal5 0.15
        global_route -allow_congestion -congestion_iterations 30
        estimate_parasitics -global_routing
    }
    default {
        error "unknown view $view"
    }
}
slack_line "$label"
set slow [sta::find_scene slow]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc find_pin_or_port {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return $pin
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
        return $port
    }
    error "no single pin or port named $name"
}

# Pins and edges of the data path in a report_checks text, from the startpoint to the endpoint
proc data_pins {file} {
    set pins {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "*data arrival time*" $line]} break
        if {[regexp {([\^v]) (\S+) \(([^)]+)\)\s*$} $line -> edge pin cell]} {
            lappend pins [list $pin [expr {$edge eq "^" ? "rise" : "fall"}]]
        }
    }
    close $in
    if {[llength $pins] < 2} {
        error "no data path in $file"
    }
    return $pins
}

proc report_path {file args} {
    report_checks -path_delay max -corner slow -format full -fields {cap slew fanout input_pins} -digits 4 \
        {*}$args > $file
}

# Net of a driver pin with its capacitance in this view and its lengths: half perimeter, global route and
# detailed route by layer, in um
proc net_line {driver} {
    global slow dbu
    set pin [find_pin_or_port $driver]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
        return ""
    }
    set db_net [sta::sta_to_db_net $net]
    set x_low 1e12
    set y_low 1e12
    set x_high -1e12
    set y_high -1e12
    set loads 0
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set x_low [expr {min($x_low, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set x_high [expr {max($x_high, $x)}]
        set y_high [expr {max($y_high, $y)}]
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$db_net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x_low [expr {min($x_low, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set x_high [expr {max($x_high, $x)}]
        set y_high [expr {max($y_high, $y)}]
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    set hpwl [expr {double($x_high - $x_low + $y_high - $y_low) / $dbu}]
    set global_lengths {}
    set routed_lengths {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set index [[[ord::get_db_tech] findLayer $layer] getNumber]
        if {[grt::have_routes]} {
            lappend global_lengths [expr {[lindex [grt::route_layer_lengths $db_net] $index] / double($dbu)}]
        }
        if {[$db_net getWire] ne "NULL"} {
            lappend routed_lengths [expr {[lindex [drt::route_layer_lengths [$db_net getWire]] $index] / double($dbu)}]
        }
    }
    return [list net [get_full_name $net] $driver $loads \
        [format %.5f [expr {[$net pin_capacitance $slow max] * 1e12}]] \
        [format %.5f [expr {[$net wire_capacitance $slow max] * 1e12}]] \
        [format %.2f $hpwl] $global_lengths $routed_lengths]
}

# PATHS
if {$view eq "extracted"} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
        -sort_by_slack -slack_max 0.0]
    set paths {}
    foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
        set file $out_dir/path_[llength $paths].txt
        report_path $file -to [$path_end pin]
        lappend paths [data_pins $file]
    }
    set out [open $views_dir/paths.tcl w]
    puts $out "# Written by scripts/path_views.tcl from the extracted view"
    puts $out [list set paths $paths]
    close $out
} else {
    source $views_dir/paths.tcl
    set index 0
    foreach pins $paths {
        set file $out_dir/path_$index.txt
        lassign [lindex $pins 0] start
        lassign [lindex $pins end] end edge
        if {[string match placed* $view]} {
            # The placed netlist has neither the clock tree nor the later repairs, so only the registers match.
            if {[catch {report_path $file -from [find_pin_or_port $start] -to [find_pin_or_port $end]} message]} {
                puts "path $index not found in $label: $message"
                file delete $file
            }
        } else {
            set throughs {}
            foreach pin_edge [lrange $pins 1 end-1] {
                lassign $pin_edge pin pin_edge
                lappend throughs -${pin_edge}_through [find_pin_or_port $pin]
            }
            report_path $file -from [find_pin_or_port $start] {*}$throughs -${edge}_to [find_pin_or_port $end]
        }
        incr index
    }
}

# NETS ON THE PATHS
set out [open $out_dir/nets.txt w]
set seen [dict create]
foreach file [lsort [glob -nocomplain $out_dir/path_*.txt]] {
    set pins [data_pins $file]
    foreach pin_edge [lrange $pins 0 end-1] {
        set driver [lindex $pin_edge 0]
        set port [get_ports -quiet $driver]
        if {[llength $port]} {
            if {[get_property $port direction] ne "input"} continue
        } elseif {[get_property [get_pins $driver] direction] ne "output"} {
            continue
        }
        if {[dict exists $seen $driver]} continue
        dict set seen $driver 1
        set line [net_line $driver]
        if {$line ne ""} {
            puts $out $line
        }
    }
}
close $out
puts "$label: [llength [glob -nocomplain $out_dir/path_*.txt]] paths, [dict size $seen] nets"
