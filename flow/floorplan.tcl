source [file dirname [info script]]/setup.tcl

read_verilog $build/synth.v
link_design squall_chn
set_dont_use $dont_use
read_sdc $constraints/func.sdc

# ABC's buffer trees are rebuilt by repair_design after placement.
remove_buffers

# CORE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Growth covers scan flops, port buffers, repair and the clock tree after synthesis. The placed design was
# 1.29 times its synthesized cell area with one tie for each tied pin, about 1.24 with shared ties, and the tree
# and hold repair come on top.
set utilization $::env(CORE_UTILIZATION)
set growth $::env(CELL_AREA_GROWTH)
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]

# The outline is the one sized at RTL freeze (run p8), 2449.44 x 1530.90 um of core in a die of 2469.60 x
# 1553.58 um, which the limits hold to 3,840,000 um2 and an aspect of 1.58 to 1.62. Synthesis that keeps every
# RTL flop adds 2% of cell area, so the planned utilization is reported against that outline instead of
# growing it.
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width 2449.44
set core_height 1530.90
puts [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, planned utilization %.1f%%" $cell_area \
    $macro_area $core_width $core_height [expr {100.0 * $utilization * $core_area / ($core_width * $core_height)}]]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The cells sit on a 0.48 um by 0.42 um grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Positions are in core coordinates and snap to the site and row grid. Every macro has its pins on its lower edge
# in R0, so macros on the north edge are R0 and those on the south edge MX, facing the logic.
# Macros side by side share one halo, since no pin lies on their short edges.
set halo 20.0
set gap $halo
set edge 20.0

# The trial placement put 124,000 um2 of cells in each lattice engine's fan-in, far over the 46,000 um2 that sized
# the 220 um channel. The channel grows to 280 um, and the engine's fence in the placement adds a spill area at its
# open end, so that the engine stays between its two macros at about 65% density.
set channel 280.0

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_sram {pattern x y orientation} {
    global margin_x margin_y site_width row_height
    set found [macro_instances $pattern]
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    set x [expr {floor($x / $site_width) * $site_width + $margin_x}]
    set y [expr {floor($y / $row_height) * $row_height + $margin_y}]
    if {$orientation in {R0 MX}} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    } else {
        # place_macro checks the core bounds with the unturned size, so a turned macro is placed through odb.
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        $inst setOrient $orientation
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
    }
    return [macro_size $inst]
}

# North-west analysis pair across its channel
lassign [macro_size [macro_instances *u_ana_work*]] work_width work_height
set ana_x $edge
place_sram *u_ana_work* $ana_x [expr {$core_height - $work_height}] R0
place_sram *u_ana_state* $ana_x [expr {$core_height - 2 * $work_height - $channel}] MX

# North edge east of the pair
lassign [macro_size [macro_instances *u_cos_ana*]] cos_width cos_height
set cos_x [expr {$ana_x + $work_width + $gap}]
place_sram *u_cos_ana* $cos_x [expr {$core_height - $cos_height}] R0
lassign [macro_size [macro_instances *u_eq_coef*]] coef_width coef_height
set coef_x [expr {$cos_x + $cos_width + $gap}]
place_sram *u_eq_coef* $coef_x [expr {$core_height - $coef_height}] R0

# South edge east of the pin zone: regroup buffers, cos_syn, then the synthesis pair. cos_syn lies flush with the
# edge, pins north, so that the synthesis lanes stand in one region between its pin edge and the regroup read, with
# no macro inside the datapath (runs b2 and b4 split the lanes around cos_syn as an island, and nets of up to 383 fF
# across it bound setup).
set pin_zone_end 424.0
lassign [macro_size [macro_instances *u_rg_buf1*]] buffer_width buffer_height
lassign [macro_size [macro_instances *u_cos_syn*]] syn_cos_width syn_cos_height
set buffer1_x [expr {$pin_zone_end + $gap}]
set buffer0_x [expr {$buffer1_x + $buffer_width + $gap}]
set syn_cos_x [expr {ceil(($buffer0_x + $buffer_width + $gap) / $site_width) * $site_width}]
set syn_x [expr {$core_width - $edge - $work_width}]
if {$syn_cos_x + $syn_cos_width + $gap > $syn_x} {
    error [format "south row needs %.1f um and the core is %.1f um wide" \
        [expr {$syn_cos_x + $syn_cos_width + $gap + $work_width + $edge}] $core_width]
}
place_sram *u_rg_buf1* $buffer1_x 0 MX
place_sram *u_rg_buf0* $buffer0_x 0 MX
place_sram *u_cos_syn* $syn_cos_x 0 MX

# The synthesis engine has no spill area, since the lanes take the channel's mouth. Its channel is wider instead, so
# that the engine's 126,000 um2 of cells (run p8) fill about 55% of it.
set syn_channel 330.0
place_sram *u_syn_work* $syn_x 0 MX
place_sram *u_syn_state* $syn_x [expr {$work_height + $syn_channel}] R0

# TURNED MACROS
# A turned macro's supply bars lie flat, so only a TopMetal1 pair of the grid feeds it. Pairs are centred every 1/15
# of the core width from half a pitch in, and a turned macro is centred on the pair nearest the wanted place.
set strap_pitch [expr {round($core_width / 15.0 * 100) / 100.0}]
proc pair_centre {wanted} {
    global strap_pitch
    return [expr {$strap_pitch / 2 + round(($wanted - $strap_pitch / 2) / $strap_pitch) * $strap_pitch}]
}

# A macro in the band is a wall for the upright signal layers, and the trial placement split the equalizer's
# multiplier across eq_state there. eq_state stands at the north end of the east edge instead, turned with its pins
# west, so the equalizer sits in the corner between it and eq_coef.
lassign [macro_size [macro_instances *u_eq_state*]] state_width state_height
set state_centre [pair_centre [expr {$core_width - $edge - $state_height / 2}]]
place_sram *u_eq_state* [expr {$state_centre - $state_height / 2}] [expr {$core_height - $state_width}] MXR90

# The route table sits beside the regroup read, above the buffers.
lassign [macro_size [macro_instances *u_route*]] route_width route_height
place_sram *u_route* [expr {$buffer0_x - $route_width / 2}] [expr {$buffer_height + 180.0}] R0

foreach inst [macro_instances] {
    $inst setPlacementStatus FIRM
}

# HALOS
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Input stream at the west end of the analysis channel, output stream at the east end of the synthesis channel,
# everything else in the south zone west of the regroup buffers. clk enters in the gap between rg_buf0 and cos_syn,
# close to the middle of the die, which is where its tree is shortest.
proc place_edge_pins {names side center pitch layer} {
    global die_width die_height
    set grid [expr {$side eq "south" ? 0.48 : 0.42}]
    set count [llength $names]
    set first [expr {round(($center - ($count - 1) * $pitch / 2.0) / $grid) * $grid}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        switch $side {
            west  { place_pin -pin_name $name -layer $layer -location [list 0.5 $along] -pin_size {1.0 0.3} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.5}] $along] -pin_size {1.0 0.3} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -location [list $along 0.5] -pin_size {0.3 1.0} -force_to_die_boundary }
        }
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "${name}\[$i\]"
    }
    return $bits
}

set stream_pitch 4.2
set stream_in [concat [bus s_axis_tdata 16] [bus s_axis_tid 3] s_axis_tvalid s_axis_tready]
set ana_channel_center [expr {$margin_y + $core_height - $work_height - $channel / 2}]
place_edge_pins $stream_in west $ana_channel_center $stream_pitch Metal3

set stream_out [concat [bus m_axis_tdata 16] [bus m_axis_tid 3] m_axis_tvalid m_axis_tready]
set syn_channel_center [expr {$margin_y + $work_height + $syn_channel / 2}]
place_edge_pins $stream_out east $syn_channel_center $stream_pitch Metal3

set south [concat rst_n hclk hresetn tck trst_n tms tdi tdo test_mode scan_en [bus scan_in 8] [bus scan_out 8] \
    hsel [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] [bus hprot 4] hready [bus haddr 16] [bus hwdata 32] \
    hreadyout hresp [bus hrdata 32]]
set south_first 60.0
set south_last [expr {$pin_zone_end - $gap}]
set south_pitch [expr {floor(($south_last - $south_first) / [llength $south] / $site_width) * $site_width}]
place_edge_pins $south south [expr {$margin_x + ($south_first + $south_last) / 2}] $south_pitch Metal2

set clk_x [expr {$margin_x + ($buffer0_x + $buffer_width + $syn_cos_x) / 2}]
place_edge_pins clk south $clk_x 0 Metal4

# Every port must have a place.
foreach bterm [$block getBTerms] {
    set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
    if {[$bterm getSigType] eq "SIGNAL" && $status ni {PLACED FIRM LOCKED}} {
        error "port [$bterm getName] has no pin"
    }
}

write_db $build/floorplan.odb
