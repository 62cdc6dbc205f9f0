set build $::env(BUILD)
set handoff $build/handoff
set view $::env(HANDOFF_VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# LIBRARIES OF ONE CORNER
# One corner a session, since with both loaded a timing model takes the slow corner's clock-to-output at the fast
# one too. The abstract needs a corner only to name the cells of the logic netlist.
set corner [expr {$view eq "abstract" ? "slow" : $view}]
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach lib [lsort [glob $sram/lib/RM_IHPSG13_*_bm_bist_[lindex $suffix 1].lib]] {
    read_liberty -corner $corner $lib
}
read_db $build/final.odb
file mkdir $handoff

if {$view eq "abstract"} {
    # LEF ABSTRACT
    # The tool covers each layer that holds metal with one obstruction over the whole block, its own pins too,
    # and the router at the top then finds no access to them (DRT-0073). Each pin is cut out of its layer's
    # obstruction with one track pitch around it.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set outline [$block getBBox]
    write_abstract_lef -bloat_occupied_layers $build/abstract_whole_layers.lef
    set in [open $build/abstract_whole_layers.lef r]
    set lef [read $in]
    close $in
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef obstruction]} {
        error "no obstruction section in $build/abstract_whole_layers.lef"
    }
    set layers [regexp -all -inline {LAYER (\S+) ;} [string range $lef {*}$obstruction]]
    set text "\n  OBS\n"
    foreach {-> name} $layers {
        if {$name eq "TopMetal2"} {
            error "the block holds metal on TopMetal2, which belongs to the chip"
        }
        set layer [[ord::get_db_tech] findLayer $name]
        set pitch [$layer getPitch]
        set free [odb::newSetFromRect [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    set cut [odb::newSetFromRect [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
                        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
                    set free [odb::subtractSet $free $cut]
                }
            }
        }
        append text "    LAYER $name ;\n"
        foreach rect [odb::getRectangles $free] {
            append text [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {double([$rect xMin]) / $dbu}] \
                [expr {double([$rect yMin]) / $dbu}] [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
        }
    }
    append text "  END\n"
    set out [open $handoff/squall_chn.lef w]
    puts -nonewline $out [string replace $lef {*}$obstruction $text]
    close $out
    puts "abstract: obstructions on [expr {[llength $layers] / 2}] layers, pins cut out"

    # NETLIST WITHOUT PHYSICAL-ONLY CELLS
    # Fill, decap, tap and antenna diode masters, by their LEF class
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical} {
            incr removed
        }
    }
    write_verilog -remove_cells $physical $handoff/final_logic.v
    puts "logic netlist: $removed instances of [lsort $physical] left out"
} else {
    # TIMING MODEL
    # The model SDC has no driving cell and no port load. A driving cell's delay would count into every arc,
    # and the port load, although set aside by the model writer, still reached the extracted delays and was
    # counted twice in the clock-to-output tables (25 ps at 20 fF).
    set ::clock_tree_built 1
    read_sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$build/model_func.sdc"}]
    read_spef -corner $corner $build/final_$corner.spef
    set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$handoff/squall_chn_$corner.lib"}]
    write_timing_model -scene $corner -library_name squall_chn_$corner -cell_name squall_chn $model

    # The writer gives the supply ports as inputs: make them supply pins of the library's voltages.
    set in [open $model r]
    set liberty [read $in]
    close $in
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty -> voltage]} {
        error "$model: no nominal voltage"
    }
    set found 0
    foreach {name type} {VDD primary_power VSS primary_ground} {
        incr found [regsub "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $liberty \
            "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" liberty]
    }
    if {$found != 2} {
        error "$model: $found of the two supply pins found"
    }
    regsub {\n(\s*nom_voltage[^\n]*\n)} $liberty "\n\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" liberty
    set out [open $model w]
    puts -nonewline $out $liberty
    close $out
    puts "timing model: $model"
}
