# Procedures shared by the stages after placement.

# The resizer strings single-fanout rebuffer cells into chains (run p3: twenty in series on the worst path). Returns
# every rebuffer cell that drives, or is driven by, another one alone.
proc rebuffer_chain_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            lappend names [$inst getName] [[lindex $loads 0] getName]
        }
    }
    return [lsort -unique $names]
}

# Setup repair that removes the chains it builds and repairs again by sizing and swapping only. An empty list is
# never passed to remove_buffers, which would strip every buffer, the clock trees too.
proc repair_setup {parasitics args} {
    estimate_parasitics $parasitics
    repair_timing -setup {*}$args
    set chain_cells [rebuffer_chain_cells]
    puts "rebuffer chains hold [llength $chain_cells] cells"
    if {[llength $chain_cells]} {
        remove_buffers {*}$chain_cells
        estimate_parasitics $parasitics
        repair_timing -setup {*}$args -skip_buffering
    }
}

# One line of figures for the logs and the run records: setup at the slow corner, hold at the fast one
proc slack_line {label} {
    puts [format "%s: slow setup wns %.3f tns %.3f, fast hold wns %.3f tns %.3f" $label \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
}

# insert_buffer numbers a new cell and its net alike. Yosys refuses a netlist in which a net and a cell share a name,
# and a SPEF reader takes such a net's nodes for the cell's pins, so those nets take a suffix.
proc rename_nets_apart {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    puts "$renamed nets renamed apart from their cells"
}

# Extraction as at sign-off: the kit's OpenRCX rules with its via resistances, and the nominal capacitance scaled
# by 1.12 at the slow corner and 0.88 at the fast one. The flow's own rules read 0.43 ns better on setup than
# sign-off did on the same layout (run s2), so the repair after routing would otherwise stop short.
proc extract_corners {name} {
    global build
    set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $build/$name.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $build/$name.spef > $build/${name}_$corner.spef
    }
    read_extracted $name
}

proc read_extracted {name} {
    global build
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${name}_$corner.spef
    }
}

# Instances and nets as they stand, so that a later stage can find what an ECO changed
proc write_snapshot {file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $out [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        puts $out [list net [$net getName] {*}[lsort $pins]]
    }
    close $out
}

# Placement that moves only what an ECO added or resized. The cells that stand as in the snapshot are locked for
# the legalizer and then set back to placed.
proc legalize_changes {snapshot} {
    set unchanged {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    puts "[llength $unchanged] cells held in place"
}

proc read_snapshot {file} {
    set insts {}
    set nets {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        set kind [lindex $line 0]
        set name [lindex $line 1]
        if {$kind eq "inst"} {
            dict set insts $name [lrange $line 2 end]
        } else {
            dict set nets $name [lrange $line 2 end]
        }
    }
    close $in
    return [list $insts $nets]
}
