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

# Options of the router's own are kept with the tools, one hook file a stage.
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
set adc_capture_latency 170           ;# ps at SS, the registers of adc_data

# SCHEDULED SKEW
# Offsets at SS from the mean latency of the registers of the same clock.
# Each entry is a pin pattern of the register files and its offset in ps.
set schedule {
  {u_ring_*.u_mem/wclk     -100}
  {u_ring_*.u_mem/rclk      -80}
  {u_reference.u_mem/*clk   -60}
  {u_hit_fifo.u_mem/*clk    -60}
}
set schedule_tolerance 15             ;# ps at SS
set schedule_offset_limit 120         ;# ps
set delay_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# TIMING REPAIR
set setup_margin 0                    ;# ps
set hold_margin 5                     ;# ps, for the extracted wires to come
set hold_buffer_budget 8.0            ;# percent of standard-cell area
set slvt_budget 32.0                  ;# percent of cells

# GLOBAL ROUTING
set congestion_iterations 100

# FINISHING
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set gds_files {}
foreach vt $vt_list {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set klayout_tech $platform_dir/KLayout/asap7.lyt
