# Floorplan: L-shaped outline, pins, macros and taps
source flow/scripts/common.tcl
read_views 1
read_verilog $results_dir/1_synth.v
link_design orx_cal
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell area as it will be after the scan swap, and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isBlock] && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] && ![in_clock_root [$inst getName]]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline is fixed with the RTL. It was derived once, in the Outline
# section of the physical design document, from the netlist frozen for the
# first full pass: a box 1.3 times as wide as it is high, its northeast
# corner notched by 35% of the width and 40% of the height, sized so that
# cells and macros filled 53% of the core. A later netlist keeps it, so that
# a small change does not move the die; its utilization is reported below.
set margin 2.16
set grid 1.08
set width 223.56
set height 171.72
set notch_width 77.76
set notch_height 69.12
set inner_x [expr {$width - $notch_width}]
set inner_y [expr {$height - $notch_height}]

# The east arm stacks two tiers of capture macros south of the notch with a
# routing corridor between them, which sets a least height.
set cap_master [$db findMaster fakeram7_256x32]
set cap_width [expr {double([$cap_master getWidth]) / $dbu}]
set cap_height [expr {double([$cap_master getHeight]) / $dbu}]
set corridor_min 6.48
set height_min [expr {(2 * $cap_height + 2 * $margin + $corridor_min + 2 * $grid) / 0.6}]
if {$height < $height_min} {
  error "Floorplan: the fixed height $height um is below the east arm's [format %.1f $height_min] um"
}

set die [list 0 0 $width 0 $width $inner_y $inner_x $inner_y $inner_x $height 0 $height]
set core [list $margin $margin \
  [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$inner_y - $margin}] \
  [expr {$inner_x - $margin}] [expr {$inner_y - $margin}] \
  [expr {$inner_x - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2 (%.1f%% utilization), box %.2f x %.2f um, notch %.2f x %.2f um" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $width $height $notch_width $notch_height]

# Grid snapping: sites are 0.054 um from the core origin. Macros go on
# every eighth row (2.16 um), where the rows meet the 0.048 um M4 tracks
# that their pins need, so place_macro keeps them where they are put.
proc snap_row {y} {
  global margin
  return [expr {$margin + floor(($y - $margin) / 2.16 + 1e-6) * 2.16}]
}

proc snap_site {x} {
  global margin
  return [expr {$margin + floor(($x - $margin) / 0.054 + 1e-6) * 0.054}]
}

# Capture macros
# Both arms end near the notch's inner corner. Each macro stands upright in a
# slot of whole grid units, with its pins on one long edge (west in R0, east
# in MY). Pin edges face each other across a shared channel, and the pinless
# edges meet back to back or lie on a core edge.
set slot [expr {ceil($cap_width / $grid) * $grid}]
set channel 10.8
set pair_pitch [expr {2 * $slot + $channel}]

proc bank_number {inst tag} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp "\\\[(\\d+)\\\]\\.$tag" $name -> number] || [regexp "${tag}_?\\\[?(\\d+)" $name -> number]} {
    return $number
  }
  error "no number next to $tag in $name"
}

set banks {}
foreach inst [instances_of fakeram7_256x32] {
  dict set banks [bank_number $inst u_cap_bank] $inst
}
if {[lsort -integer [dict keys $banks]] ne [list 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15]} {
  error "expected capture banks 0 to 15, found [lsort -integer [dict keys $banks]]"
}

# North arm: banks 0 to 7 in one row under the north edge, bank 0 at the
# notch, in pairs MY|channel|R0 from the west.
set north_y [snap_row [expr {$height - $margin - $cap_height}]]
set east_end [expr {$inner_x - $margin}]
for {set pair 0} {$pair < 4} {incr pair} {
  set r0_x [expr {$east_end - $slot - $pair * $pair_pitch}]
  set my_x [expr {$r0_x - $channel - $slot}]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair}]] getName] \
    -location [list [snap_site $r0_x] $north_y] -orientation R0
  place_macro -macro_name [[dict get $banks [expr {2 * $pair + 1}]] getName] \
    -location [list [snap_site $my_x] $north_y] -orientation MY
}
set north_west_x [expr {$east_end - 4 * $pair_pitch}]

# East arm: banks 8 to 15 in two tiers of four against the east edge, the
# upper tier under the notch and the lower one on the south edge.
set upper_y [snap_row [expr {$inner_y - $margin - $cap_height}]]
set lower_y $margin
set corridor [expr {$upper_y - $lower_y - $cap_height}]
if {$corridor < $corridor_min - 1e-6} {
  error "east arm corridor of $corridor um is below $corridor_min um"
}
set east_edge [expr {$width - $margin}]
foreach {tier tier_y} [list 0 $upper_y 1 $lower_y] {
  for {set pair 0} {$pair < 2} {incr pair} {
    set r0_x [expr {$east_edge - $slot - $pair * $pair_pitch}]
    set my_x [expr {$r0_x - $channel - $slot}]
    set first [expr {8 + 4 * $tier + 2 * $pair}]
    place_macro -macro_name [[dict get $banks [expr {$first + 1}]] getName] \
      -location [list [snap_site $r0_x] $tier_y] -orientation R0
    place_macro -macro_name [[dict get $banks $first] getName] \
      -location [list [snap_site $my_x] $tier_y] -orientation MY
  }
}
set east_west_x [expr {$east_edge - 2 * $pair_pitch}]
puts [format "Floorplan: north arm from x %.2f, east arm from x %.2f, corridor %.2f um" $north_west_x $east_west_x $corridor]

# Accumulation macros
# The two buffers' pairs stand apart by over 50 um because all four together
# would exceed the IR drop limit in one spot. Each pair is back to back with
# pins facing out (R0|MY), in the west-centre under the north arm.
set acc_master [$db findMaster fakeregfile_64x64]
set acc_height [expr {double([$acc_master getHeight]) / $dbu}]
set acc_slot [expr {ceil(double([$acc_master getWidth]) / $dbu / $grid) * $grid}]
set acc_gap 51.84
set acc_y [snap_row [expr {($margin + $north_y - $acc_height) / 2}]]
set acc_x [expr {$margin + 21.6}]

set memories {}
foreach inst [instances_of fakeregfile_64x64] {
  dict set memories [bank_number $inst u_acc_mem] $inst
}
if {[lsort -integer [dict keys $memories]] ne {0 1 2 3}} {
  error "expected accumulation memories 0 to 3, found [lsort -integer [dict keys $memories]]"
}
foreach {first pair_x} [list 0 $acc_x 2 [expr {$acc_x + 2 * $acc_slot + $acc_gap}]] {
  place_macro -macro_name [[dict get $memories $first] getName] \
    -location [list [snap_site $pair_x] $acc_y] -orientation R0
  place_macro -macro_name [[dict get $memories [expr {$first + 1}]] getName] \
    -location [list [snap_site [expr {$pair_x + $acc_slot}]] $acc_y] -orientation MY
}

# Pins
# Each group is spread along its edge on M4 (vertical edges) or M5
# (horizontal edges) tracks, at 0.96 um or closer where the edge is short.
set pin_length 0.24
set track 0.048

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    set found [lsort -dictionary $found]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Places ports in order from start along an edge: west and notch_west edges
# run north, south and notch_south edges run east, within span um.
proc place_group {names edge line start span} {
  global pin_length track
  set pitch [expr {min(0.96, floor($span / [llength $names] / $track) * $track)}]
  if {$pitch < 4 * $track} {
    error "[llength $names] pins do not fit in $span um on the $edge edge"
  }
  set along [expr {0.012 + ceil(($start - 0.012) / $track) * $track}]
  foreach name $names {
    switch $edge {
      west {
        set layer M4
        set location [list [expr {$line + $pin_length / 2}] $along]
        set size [list $pin_length 0.024]
      }
      notch_west {
        set layer M4
        set location [list [expr {$line - $pin_length / 2}] $along]
        set size [list $pin_length 0.024]
      }
      south {
        set layer M5
        set location [list $along [expr {$line + $pin_length / 2}]]
        set size [list 0.024 $pin_length]
      }
      notch_south {
        set layer M5
        set location [list $along [expr {$line - $pin_length / 2}]]
        set size [list 0.024 $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set along [expr {$along + $pitch}]
  }
}

# West edge: test pins at the south end, then the AHB slave's bus around hclk
set west [ports_like {scan_clk scan_mode scan_en scan_pulses* scan_in* scan_out* \
  ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* hclk \
  ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
place_group $west west 0 [expr {2 * $margin}] [expr {$height - 4 * $margin}]

# South edge: the learner link with dsp_clk in its middle, south-centre
set south [ports_like {lrn_i* lrn_valid dsp_clk dsp_rst_n lrn_ready lrn_q*}]
set south_span [expr {0.96 * [llength $south]}]
place_group $south south 0 [expr {$width / 2 - $south_span / 2}] $south_span

# Notch, south side: orx_clk first, then rx, between the inner corner and the east arm
set rx [ports_like {orx_clk orx_rst_n rx_valid rx_i* rx_q*}]
place_group $rx notch_south $inner_y [expr {$inner_x + $grid}] [expr {$east_west_x - $inner_x - 2 * $grid}]

# Notch, west side: tones, between the inner corner and the north arm
set tones [ports_like {tone_valid tone_i* tone_q*}]
place_group $tones notch_west $inner_x [expr {$inner_y + $grid}] [expr {$north_y - $inner_y - 2 * $grid}]

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# Taps and keep-outs
# Rows stop 1.08 um short of every macro. The kit's tap cell also serves as
# end cap, so every row piece beside a macro gets its own taps.
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

write_stage 2_1_floorplan
