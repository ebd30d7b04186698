source [file dirname [info script]]/settings.tcl

set netlist $build_dir/1_synth.v
if {[info exists ::env(SYNTH_NETLIST)]} {
  set netlist $::env(SYNTH_NETLIST)
}

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# AREA OF THE NETLIST
# Flops are counted at the size of their scan twin, so that the swap below
# leaves the starting utilization where it was planned. Synthesis names only
# the registers after their module, so the front ends' share of the area is
# taken as their share of the flops.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
set frontend_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
    set master [$db findMaster [format $scan_master_format $drive $vt]]
    incr flops
    if {[string match $frontend_pattern [$inst getName]]} {
      incr frontend_flops
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set frontend_area [expr {$flops > 0 ? $cell_area * $frontend_flops / $flops : 0.0}]

# OUTLINE
# The die and core are the fixed numbers of the settings, a whole number of
# sites and rows inside the margin.
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set m $core_margin
set core_width [expr {$die_width - 2.0 * $m}]
set core_height [expr {$die_height - 2.0 * $m}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is not whole sites and rows"
}
set x0 $m
set y0 $m
set x1 [expr {$m + $core_width}]
set y1 [expr {$m + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, front ends %.1f um2" \
  $cell_area $macro_area $frontend_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

# MACROS
set rings {}
set reference {}
set hit_fifo {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_ring_([0-9])} $name -> channel]} {
    lappend rings [list $channel $inst]
  } elseif {[string match *u_reference* $name]} {
    set reference $inst
  } elseif {[string match *u_hit_fifo* $name]} {
    set hit_fifo $inst
  }
}
if {[llength $rings] != 8 || $reference eq "" || $hit_fifo eq ""} {
  error "floorplan: expected eight rings, u_reference and u_hit_fifo"
}
set rings [lsort -integer -index 0 $rings]

# Macro origins go on the pin layer's track pitch, which puts the pins of
# unmirrored macros on tracks; the placer shifts mirrored ones to suit.
set track_pitch [expr {double([[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch]) / $dbu}]
set ring_master [[lindex $rings 0 1] getMaster]
set ring_width [expr {double([$ring_master getWidth]) / $dbu}]
set ring_height [expr {double([$ring_master getHeight]) / $dbu}]

# The front ends fill a band under the ring row at their own density.
set band [expr {$frontend_area / ($core_width * $frontend_density)}]
set band [expr {max($band, $frontend_band_min)}]
set band [expr {ceil($band / $row_height) * $row_height}]
set ring_y [expr {floor(($y0 + $band) / $track_pitch) * $track_pitch}]
set ring_top [expr {$ring_y + $ring_height}]

# Pairs fill four equal slots and abut back to back. The left ring of a pair
# is R180 and the right one MX, so both pin edges face the channel between
# them with their read data at the top.
set slot [expr {$core_width / 4.0}]
set channels {}

# The router leaves spacing faults at a ring's pin column unless the column
# sits at one of a few offsets from the vertical tracks, so every ring is
# moved by less than a track to the offset of its orientation. Rings that
# stand back to back then keep a gap of at least ring_gap_min between them.
set pin_box [[lindex [[$ring_master findMTerm wdata_in\[0\]] getMPins] 0] getGeometry]
set pin_box [lindex $pin_box 0]
set pin_left [expr {double([$pin_box xMin]) / $dbu}]
set pin_right [expr {double([$pin_box xMax]) / $dbu}]

proc snap_to_offset {x target} {
  global ring_track_pitch
  set shift [expr {fmod($target - fmod($x, $ring_track_pitch) + 2.0 * $ring_track_pitch, $ring_track_pitch)}]
  return $shift
}

set previous_right -1.0
foreach entry $rings {
  lassign $entry channel inst
  set pair [expr {$channel / 2}]
  if {$channel % 2 == 0} {
    set orient R180
    set x [expr {max($x0 + $pair * $slot, $previous_right + $ring_gap_min)}]
    set column [expr {$x + $ring_width - $pin_right}]
    set x [expr {$x + [snap_to_offset $column $ring_offset_r180]}]
  } else {
    set orient MX
    set x [expr {$x0 + ($pair + 1) * $slot - $ring_width}]
    set x [expr {$x - $ring_track_pitch + [snap_to_offset [expr {$x + $pin_left}] $ring_offset_mx]}]
  }
  set x [expr {round($x * 1000.0) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $ring_y] -orientation $orient
  set previous_right [expr {$x + $ring_width}]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {$x0 + $pair * $slot + $ring_width}]
  set right [expr {$x0 + ($pair + 1) * $slot - $ring_width}]
  lappend channels [list $left $right]
}

# The reference stands at the west edge beside the correlator, pins east.
set reference_height [expr {double([[$reference getMaster] getHeight]) / $dbu}]
set reference_y [expr {($ring_top + $y1 - $reference_height) / 2.0}]
set reference_y [expr {floor($reference_y / $track_pitch) * $track_pitch}]
place_macro -macro_name [$reference getName] -location [list $x0 $reference_y] -orientation MY
set reference_top [expr {$reference_y + $reference_height}]

# The hit FIFO stands at the north edge west of centre, pins east.
set fifo_width [expr {double([[$hit_fifo getMaster] getWidth]) / $dbu}]
set fifo_height [expr {double([[$hit_fifo getMaster] getHeight]) / $dbu}]
set fifo_x [expr {$die_width / 2.0 - $hit_fifo_offset - $fifo_width}]
set fifo_x [expr {$x0 + floor(($fifo_x - $x0) / $site_width) * $site_width}]
set fifo_y [expr {floor(($y1 - $fifo_height) / $track_pitch) * $track_pitch}]
place_macro -macro_name [$hit_fifo getName] -location [list $fifo_x $fifo_y] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# CHANNELS
# Other logic is kept thin in the pair channels, which hold the ring write
# registers, the pair mux register and over 400 macro pins.
foreach span $channels {
  lassign $span left right
  create_blockage -region [list [expr {$left + $macro_halo}] $ring_y \
    [expr {$right - $macro_halo}] $ring_top] -max_density $channel_density
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $tap_row_min

# PINS
set x_centre [expr {$die_width / 2.0}]
set y_centre [expr {$die_height / 2.0}]
place_pin -pin_name clk_core -layer $pin_layer_horizontal \
  -location [list 0 $y_centre] -force_to_die_boundary
place_pin -pin_name clk_adc -layer $pin_layer_vertical \
  -location [list $x_centre 0] -force_to_die_boundary

# Channel c's samples sit under its own slot of the south edge.
set adc_slot [expr {$core_width / 8.0}]
set adc_pitch [expr {($adc_slot - $adc_channel_gap) / $adc_pins_per_channel}]
for {set channel 0} {$channel < 8} {incr channel} {
  set start [expr {$x0 + $channel * $adc_slot + $adc_channel_gap / 2.0}]
  for {set bit 0} {$bit < $adc_pins_per_channel} {incr bit} {
    set index [expr {$channel * $adc_pins_per_channel + $bit}]
    place_pin -pin_name "adc_data\[$index\]" -layer $pin_layer_vertical \
      -location [list [expr {$start + ($bit + 0.5) * $adc_pitch}] 0] -force_to_die_boundary
  }
}

set hit_pins [list hit_ready hit_valid]
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend hit_pins "hit_data\[$bit\]"
}
set start [expr {$x_centre - [llength $hit_pins] * $hit_pin_pitch / 2.0}]
foreach pin $hit_pins {
  place_pin -pin_name $pin -layer $pin_layer_vertical \
    -location [list $start $die_height] -force_to_die_boundary
  set start [expr {$start + $hit_pin_pitch}]
}

# The other pins keep the places of release 1.1, so that a chip that placed
# that release takes this one unchanged. In 1.1 the placer chose them inside
# the regions of the data flow: adc_sync and rst_adc_n beside clk_adc, AHB-Lite
# and hclk on the east edge, rst_core_n, test and scan pins on the west edge
# between the rings and the reference.
set placed_before {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    lappend placed_before [$bterm getName]
  }
}
source [file dirname [info script]]/pins_release.tcl

# On another outline each of these pins keeps its edge, its layer and the
# order along its edge, at the same share of the edge's length. Pins move
# away from the corner where the edge grows, so they are taken from the far
# end first and none lands on a track that another still holds.
lassign $pin_release_die release_width release_height
set width_scale [expr {$die_width / $release_width}]
set height_scale [expr {$die_height / $release_height}]
if {abs($width_scale - 1.0) > 1e-6 || abs($height_scale - 1.0) > 1e-6} {
  set moves {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getName] in $placed_before} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
    set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
    set size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
    set west [expr {$x}]
    set east [expr {$release_width - $x}]
    set south [expr {$y}]
    set north [expr {$release_height - $y}]
    set nearest [tcl::mathfunc::min $west $east $south $north]
    if {$nearest == $west || $nearest == $east} {
      set scale $height_scale
      set along $y
      set location [list [expr {$nearest == $west ? 0.0 : $die_width}] [expr {$y * $scale}]]
    } else {
      set scale $width_scale
      set along $x
      set location [list [expr {$x * $scale}] [expr {$nearest == $south ? 0.0 : $die_height}]]
    }
    lappend moves [list [expr {$scale >= 1.0 ? -$along : $along}] [$bterm getName] $layer $location $size]
  }
  foreach move [lsort -real -index 0 $moves] {
    lassign $move key name layer location size
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "floorplan: %d pins of release 1.1 scaled by %.4f along the south and north edges and %.4f along the east and west" \
    [llength $moves] $width_scale $height_scale]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch {POWER GROUND} [$bterm getSigType]] < 0 && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "floorplan: [llength $unplaced] pins have no place: [lrange $unplaced 0 9]"
}

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "floorplan: utilization %.2f%% with taps and scan flops" \
  [expr {100.0 * $used / ($core_width * $core_height)}]]

# CHECKPOINT
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
