# CORNERS
# Every stage after placement times SS and FF together. The register files
# have one view, which serves both.
set corners {ss ff}
set corner_lib_files(ss) $lib_files
set corner_lib_files(ff) {}
foreach lib $lib_files {
  lappend corner_lib_files(ff) [string map {_SS_ _FF_} $lib]
}

proc read_corner_libraries {} {
  global corners corner_lib_files
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Extraction of the routed wires, which the timer takes through a SPEF file.
# ASAP7 has one set of rules, which serves every corner.
proc extract_for_timing {spef} {
  global platform_dir
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Markers of a router report, counted by their kind lines.
# An edge of the congestion report is an overflow only where its usage
# reaches the layer's capacity. The router also lists edges that pass the
# capacity that the layer adjustments leave while tracks stay free, and those
# are printed and left to detailed routing.
proc count_overflows {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      if {$usage >= $capacity} {
        incr count
      } else {
        puts "route: an edge over the adjusted capacity with free tracks ($usage of $capacity used)"
      }
    }
  }
  close $channel
  return $count
}

proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Options of the router's own are kept with the tools, one hook file a
# stage, which may add to the stage's option lists.
proc source_hook {stage} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set hook [file join $::env(LAYOUT_HOOKS) $stage.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# CLOCK TREES
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_trunk_layers M5-M6          ;# nets that reach no register or macro
set sink_cluster_size 20
set sink_cluster_diameter 40          ;# um
set clock_insertion_limit 350         ;# ps at SS, clk_core and clk_adc
set clock_skew_limit 80               ;# ps at SS, each domain
set tap_skew_target 40                ;# ps at SS, register spread of a domain that its taps may leave

# SCHEDULED SKEW
# Offsets at SS from the mean latency of the registers of the same clock.
# Each entry is a pin pattern of the register files and its offset in ps.
set schedule {
  {u_ring_*.u_mem/wclk      -85}
  {u_ring_*.u_mem/rclk      -80}
  {u_reference.u_mem/*clk   -60}
  {u_hit_fifo.u_mem/*clk    -60}
}
set schedule_tolerance 15             ;# ps at SS
set schedule_offset_limit 120         ;# ps
set tree_gate_cell ICGx3_ASAP7_75t_L  ;# gates of register groups
# Gates of the 25 fF register-file clock pins, strongest first. The weaker
# ones trim the schedule and still keep the pin edge under 60 ps at SS.
set macro_gate_cells {ICGx8DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L}
set delay_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set delay_stages 2                    ;# delay buffers at most in front of a gate
# Branches load the clock port, so their inputs stay small. The weak ones
# serve a group near the root, which a strong branch reaches too early, as at
# the west ring pairs of the smaller outline.
set branch_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set repeater_cell BUFx8_ASAP7_75t_L   ;# at a group whose branch is too long
set branch_slew_limit 75              ;# ps at SS at the gates, under the SDC's 83.3 at 1.2 GHz
set clock_slew_target 60              ;# ps at SS, at the gates of the schedule
set gate_delay_guess 50.0             ;# ps, register-file gate with its pin
set tap_reach 60                      ;# um from a gate to its tap
set schedule_rounds 5

# TIMING REPAIR
set setup_margin 0                    ;# ps
set hold_margin 5                     ;# ps, for the extracted wires to come
set eco_hold_margin 5                 ;# ps, above the 4.26 ps extraction gap near zero hold at FF
set hold_buffer_budget 8.0            ;# percent of standard-cell area
set slvt_budget 32.0                  ;# percent of cells

# GLOBAL ROUTING
set congestion_iterations 100
# The kit reserves a quarter of every layer. M2 to M4 keep a fifth: at a
# quarter, the 1.2 GHz layouts left one gcell edge a run one track over the
# reserve, with free tracks, at a new place each time, and the detailed
# router left no marker in any of them. M5 to M7 keep less, since the grid's
# straps already take a third of M6 and the upper layers carry little
# signal wire.
set layer_adjustments {M2-M4 0.20 M5-M7 0.15}

# THRESHOLD VOLTAGE RECOVERY
# On the routed database after the ECO, cells move up in threshold voltage,
# SLVT to LVT and then LVT to RVT, where their paths keep the margins.
# A swapped cell's paths stay 10 ps above the worst path that the ECO left,
# so the stage never sets the worst slack and leaves no wall of paths at it.
# That is twice the 5 ps by which the flow and sign-off read the worst setup
# of release 1.3 apart (+37.8 and +42.8 ps). The floor holds where the ECO
# leaves the worst path near zero.
set vt_steps {SL L L R}               ;# flavors before and after, step by step
set vt_setup_margin_over_worst 10     ;# ps at SS
set vt_setup_margin_floor 20          ;# ps at SS
set vt_hold_margin $eco_hold_margin   ;# ps at SS and FF
set vt_batch_cells 1000               ;# each timed alone, the endpoints once a batch

# FINISHING
# Fillers come in every flavour, since the placer fills a gap beside a cell
# with one of the same threshold implant.
set filler_cells {}
set gds_files {}
foreach vt $vt_list {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set klayout_tech $platform_dir/KLayout/asap7.lyt
set empty_gds_cells {fakeregfile.*}  ;# the register files ship no layout

# VARIANT
set variant_backend [file dirname [info script]]/settings_backend_$flow_variant.tcl
if {$flow_variant ne {} && [file exists $variant_backend]} {
  source $variant_backend
}
