source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_backend.tcl

# The router's Tcl has no package path of its own, so tcllib is taken from
# the folders of the system's tclsh.
if {[catch {package require json}]} {
  foreach folder [exec tclsh << {puts $auto_path}] {
    lappend auto_path $folder
  }
  package require json
}

set eco_dir $build_dir/eco
set base_db $build_dir/6_final.odb
if {[info exists ::env(ECO_BASE_DB)]} {
  set base_db $::env(ECO_BASE_DB)
}
set patch_file $eco_dir/patch.json
set sdc_file constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
file mkdir $eco_dir/reports

read_corner_libraries
read_db $base_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]

set channel [open $patch_file]
set patch [json::json2dict [read $channel]]
close $channel

# NAMES
# The netlist writes a bracket inside a name plainly, the database keeps
# it escaped. Bus bits of ports stay plain in both.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach form [list $name [escaped $name]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach form [list $name [escaped $name]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# The driver's pin of a base net, or the port's pin.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc centroid {places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set count [llength $places]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# BASE CELLS
# Master, place and orientation of every instance, which the ECO must leave
# exactly as they are.
proc cell_record {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set base_cells [cell_record]

# FREE SPARES
# A spare is free while every input is on its group's tie net and its
# output has no net.
set spare_pattern {^spare_(.+)_(nand2|nor2|inv|buf2|buf4|aoi21|oai21|xor2|dff|tiehi)_([0-9]+)$}
set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] -> group kind number]} {
    continue
  }
  incr spare_count
  set tie spare_${group}_lo
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie} {
        set is_free 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free $kind [list $inst $group]
  }
}
puts "eco: $spare_count spares in the base, free by kind:"
foreach kind [lsort [dict keys $free]] {
  puts [format "eco:   %-6s %d" $kind [llength [dict get $free $kind]]]
}

# EMPTY PATCH
# A patch that changes no register leaves the base as it is. The base's
# database, DEF and GDS are copied rather than written again, so that the
# ECO's files are the base's byte for byte. A copy keeps the base's date,
# which make would take for a stale checkpoint, so each copy is dated now.
if {[llength [dict get $patch gates]] == 0 && [llength [dict get $patch registers]] == 0} {
  puts "eco: the patch changes no register, nothing to bind"
  set base_root [file rootname $base_db]
  foreach {source target} [list $base_db 6_final.odb $base_root.def 6_final.def $base_root.gds 6_final.gds] {
    file copy -force $source $eco_dir/$target
    file mtime $eco_dir/$target [clock seconds]
  }
  write_verilog $eco_dir/6_final.v
  puts "eco: the ECO layout is the base's, its database, DEF and GDS copied unchanged"
  exit 0
}

# ANCHORS
# Each patch gate is placed near the pins that it joins: the drivers of the
# base nets on its inputs and the register pins that its output takes over.
set gates [dict get $patch gates]
set moves [dict get $patch registers]
set patch_nets [dict get $patch nets]
set anchors [dict create]
set links [dict create]
foreach gate $gates {
  set name [dict get $gate name]
  dict set anchors $name {}
  dict set links $name {}
  foreach {pin net_name} [concat [dict get $gate inputs] [dict get $gate outputs]] {
    set net [find_net $net_name]
    if {$net ne "NULL"} {
      set place [driver_place $net]
      if {$place ne {}} {
        dict lappend anchors $name $place
      }
    }
    foreach other $gates {
      if {[dict get $other name] eq $name} {
        continue
      }
      foreach {other_pin other_net} [concat [dict get $other inputs] [dict get $other outputs]] {
        if {$other_net eq $net_name && $net_name in $patch_nets} {
          dict lappend links $name [dict get $other name]
        }
      }
    }
  }
  foreach move $moves {
    if {[dict get $move to] in [dict values [dict get $gate outputs]]} {
      set register [find_inst [dict get $move instance]]
      dict lappend anchors $name [pin_place [$register findITerm [dict get $move pin]]]
    }
  }
}

# Gates that join only other patch gates take the mean of those, until
# every gate has a place to aim at.
proc aim_points {gates anchors links bound} {
  set aims [dict create]
  foreach gate $gates {
    set name [dict get $gate name]
    set places [dict get $anchors $name]
    foreach other [dict get $links $name] {
      if {[dict exists $bound $other]} {
        lappend places [dict get $bound $other]
      }
    }
    if {$places ne {}} {
      dict set aims $name [centroid $places]
    }
  }
  for {set round 0} {$round < [llength $gates] && [dict size $aims] < [llength $gates]} {incr round} {
    foreach gate $gates {
      set name [dict get $gate name]
      if {[dict exists $aims $name]} {
        continue
      }
      set places {}
      foreach other [dict get $links $name] {
        if {[dict exists $aims $other]} {
          lappend places [dict get $aims $other]
        }
      }
      if {$places ne {}} {
        dict set aims $name [centroid $places]
      }
    }
  }
  return $aims
}

proc bind_gates {gates aims free} {
  set binding [dict create]
  set taken [dict create]
  foreach gate $gates {
    set name [dict get $gate name]
    set kind [dict get $gate kind]
    if {![dict exists $aims $name]} {
      error "eco: gate $name joins no pin of the base"
    }
    lassign [dict get $aims $name] x y
    set best {}
    if {[dict exists $free $kind]} {
      foreach spare [dict get $free $kind] {
        set inst [lindex $spare 0]
        if {[dict exists $taken [$inst getName]]} {
          continue
        }
        if {[[$inst getMaster] getName] ne [dict get $gate master]} {
          continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $inst]
        }
      }
    }
    if {$best eq {}} {
      error "eco: no free spare of kind $kind for $name"
    }
    dict set taken [[lindex $best 1] getName] 1
    dict set binding $name [lindex $best 1]
  }
  return $binding
}

# BINDING
# A first binding aims at the estimates; the second aims again with the
# places that the first gave to the neighbouring gates.
set binding [bind_gates $gates [aim_points $gates $anchors $links {}] $free]
set bound [dict create]
dict for {name inst} $binding {
  dict set bound $name [$inst getLocation]
}
set aims [aim_points $gates $anchors $links $bound]
set binding [bind_gates $gates $aims $free]
set dbu [$block getDbUnitsPerMicron]
set bind_report [open $eco_dir/reports/binding.txt w]
foreach gate $gates {
  set name [dict get $gate name]
  set inst [dict get $binding $name]
  lassign [$inst getLocation] x y
  lassign [dict get $aims $name] aim_x aim_y
  set line [format "%-10s %-6s %-28s at %8.3f %8.3f um, %6.2f um from its aim" $name [dict get $gate kind] \
    [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - $aim_x) + abs($y - $aim_y)) / $dbu}]]
  puts "eco: $line"
  puts $bind_report $line
}
close $bind_report

# TIMING OF THE BASE
set spef $eco_dir/reports/eco_spares.spef
extract_for_timing $spef
puts "eco: timing of the base"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_tns -min
report_worst_slack -max
report_worst_slack -min

# Worst slack in ps of the paths through some nets, for each corner and
# delay, to compare the base with the ECO.
proc slack_through {names} {
  set nets {}
  foreach name $names {
    set net [get_nets -quiet [escaped $name]]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  set slacks [dict create]
  foreach corner $::corners {
    foreach delay {max min} {
      set worst 1e30
      if {$nets ne {}} {
        foreach path [find_timing_paths -through $nets -path_delay $delay -corner $corner -group_path_count 1] {
          set worst [expr {min($worst, [$path slack] * 1e12)}]
        }
      }
      dict set slacks $corner,$delay $worst
    }
  }
  return $slacks
}

set base_nets {}
foreach gate $gates {
  foreach net_name [dict values [dict get $gate inputs]] {
    if {$net_name ni $patch_nets && $net_name ni $base_nets} {
      lappend base_nets $net_name
    }
  }
}
foreach move $moves {
  if {[dict get $move to] ni $patch_nets} {
    lappend base_nets [dict get $move to]
  }
}
set base_slack [slack_through $base_nets]

# EDITS
set touched [dict create]
set all_touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
  dict set ::all_touched [$net getName] 1
}

# Only the nets of the patch are new; every other name must be a net of
# the base, so that a patch written for another base stops here.
proc net_for {name} {
  set net [find_net $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {$name ni $::patch_nets} {
    error "eco: no net $name in the base"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Spare gates and their tie nets carry dont_touch, which also bars their
# rewiring here. It is lifted for each edit and set again, so that no later
# repair takes them.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    set kept_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept_old
  }
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept_net
  $inst setDoNotTouch $kept_inst
  touch $net
}

proc connect_spare {inst pins} {
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    rewire $iterm [net_for $net_name]
  }
}

proc move_pin {inst pin net_name} {
  rewire [$inst findITerm $pin] [net_for $net_name]
}

proc route_touched {round} {
  global eco_dir signal_layers
  dict for {name net} $::touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round, [dict size $::touched] nets to route again"
  global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_$round.rpt -allow_congestion
  set route_drc $eco_dir/reports/drc_$round.rpt
  set route_options {}
  source_hook eco_spares
  detailed_route -output_drc $route_drc \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1 {*}$route_options
  set markers [count_markers $route_drc]
  puts "eco: round $round, $markers router markers after detailed route"
  return $markers
}

global_route -start_incremental
foreach gate $gates {
  connect_spare [dict get $binding [dict get $gate name]] [concat [dict get $gate inputs] [dict get $gate outputs]]
}
foreach move $moves {
  set register [find_inst [dict get $move instance]]
  set old [[$register findITerm [dict get $move pin]] getNet]
  if {$old eq "NULL" || ([$old getName] ne [escaped [dict get $move from]] && [$old getName] ne [dict get $move from])} {
    error "eco: [dict get $move instance]/[dict get $move pin] is not on [dict get $move from]"
  }
  move_pin $register [dict get $move pin] [dict get $move to]
  puts "eco: [$register getName]/[dict get $move pin] moves from [$old getName] to [dict get $move to]"
}
set markers [route_touched 1]
extract_for_timing $spef

# HOLD ON SPARE BUFFERS
# A moved pin whose hold slack at either corner is under the ECO margin
# gets a free spare buffer in front of it, the nearest to the pin, and
# the buffer's nets are routed again. No cell is added for it.
set hold_buffers {}
# Sign-off's extraction read hold near zero up to 4.3 ps worse than ours on
# this layout at FF (make extraction-gap), above the base's ECO margin.
set hold_target [expr {max($eco_hold_margin, 5.0)}]
if {[info exists ::env(ECO_HOLD_TARGET)]} {
  set hold_target $::env(ECO_HOLD_TARGET)
}
for {set round 2} {$round <= 4} {incr round} {
  set short {}
  foreach move $moves {
    set register [find_inst [dict get $move instance]]
    set pin [get_pins [$register getName]/[dict get $move pin]]
    set worst 1e30
    foreach corner $corners {
      foreach path [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
      }
    }
    if {$worst < $hold_target} {
      lappend short [list $move $register $worst]
    }
  }
  if {$short eq {}} {
    break
  }
  set touched [dict create]
  global_route -start_incremental
  foreach item $short {
    lassign $item move register worst
    set iterm [$register findITerm [dict get $move pin]]
    lassign [pin_place $iterm] x y
    set best {}
    foreach kind {buf2 buf4} {
      if {![dict exists $free $kind]} {
        continue
      }
      foreach spare [dict get $free $kind] {
        set inst [lindex $spare 0]
        if {[lsearch -exact [dict values $binding] $inst] >= 0 || [lsearch -exact $hold_buffers $inst] >= 0} {
          continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $inst]
        }
      }
    }
    if {$best eq {}} {
      error "eco: no free spare buffer for hold at [$register getName]"
    }
    set buffer [lindex $best 1]
    lappend hold_buffers $buffer
    set source [[$iterm getNet] getName]
    set delayed eco_hold_[llength $hold_buffers]
    lappend patch_nets $delayed
    connect_spare $buffer [list A $source Y $delayed]
    move_pin $register [dict get $move pin] $delayed
    puts [format "eco: hold %.1f ps at %s, %s joins from %.2f um" $worst [$register getName] [$buffer getName] \
      [expr {double([lindex $best 0]) / $dbu}]]
  }
  set markers [route_touched $round]
  extract_for_timing $spef
}
puts "eco: [llength $hold_buffers] spare buffers for hold"
set channel [open $eco_dir/reports/touched_nets.txt w]
puts $channel [join [lsort [dict keys $all_touched]] \n]
close $channel
puts "eco: [dict size $all_touched] nets routed again in all"

set open_nets 0
foreach name $patch_nets {
  set net [find_net $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "eco: net $name has no wire"
    incr open_nets
  }
}

# CELLS UNCHANGED
set after_cells [cell_record]
set changed_cells 0
dict for {name record} $base_cells {
  if {![dict exists $after_cells $name]} {
    puts "eco: cell $name was removed"
    incr changed_cells
  } elseif {[dict get $after_cells $name] ne $record} {
    puts "eco: cell $name changed from {$record} to {[dict get $after_cells $name]}"
    incr changed_cells
  }
}
dict for {name record} $after_cells {
  if {![dict exists $base_cells $name]} {
    puts "eco: cell $name was added"
    incr changed_cells
  }
}
puts "eco: [dict size $after_cells] cells, $changed_cells added, removed, moved or resized"

# TIMING AFTER THE ECO
puts "eco: timing after the ECO"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_tns -min
report_worst_slack -max
report_worst_slack -min

set eco_slack [slack_through $base_nets]
set slower 0
puts "eco: worst slack through the base nets that the patch joins, ps"
foreach corner $corners {
  foreach delay {max min} {
    set before [dict get $base_slack $corner,$delay]
    set after [dict get $eco_slack $corner,$delay]
    puts [format "eco:   %-2s %-3s base %9.2f  eco %9.2f" $corner $delay $before $after]
    if {$after < 0 && $after < $before} {
      incr slower
    }
  }
}

puts "eco: paths into the moved pins"
set moved_pins {}
foreach move $moves {
  lappend moved_pins [get_pins [[find_inst [dict get $move instance]] getName]/[dict get $move pin]]
}
foreach corner $corners {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -to $moved_pins -group_path_count [llength $moved_pins] \
      -endpoint_path_count 1 -format end
  }
}
report_checks -path_delay max -corner ss -to $moved_pins -fields {cap slew fanout} -digits 1
report_checks -path_delay min -corner ff -to $moved_pins -fields {cap slew fanout} -digits 1
check_antennas -report_file $eco_dir/reports/antenna.rpt

if {$changed_cells > 0} {
  error "eco: $changed_cells cells of the base changed"
}
if {$open_nets > 0} {
  error "eco: $open_nets patch nets without wire"
}
if {$markers > 0} {
  error "eco: $markers router markers"
}
if {$slower > 0} {
  error "eco: paths through the joined base nets fail where the base met"
}

# CHECKPOINT
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

# GDS
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
set merge [list $python scripts/merge_gds.py $eco_dir/6_final.def $eco_dir/6_final.gds \
  --tech $klayout_tech --allow-empty $empty_gds_cells]
foreach lef [concat [list $tech_lef] $cell_lefs] {
  lappend merge --lef $lef
}
foreach gds $gds_files {
  lappend merge --gds $gds
}
exec {*}$merge >@ stdout 2>@ stderr
