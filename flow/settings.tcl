# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set design parkes_ctu
set vt_list {R L SL}                  ;# cell flavours read into every stage
set corner SS
set site asap7sc7p5t
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set lib_files {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib.gz
  }
  lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  lappend cell_lefs $platform_dir/lef/$macro.lef
  lappend lib_files $platform_dir/lib/NLDM/$macro.lib
}

# The kit bars its weakest drives to ease congestion. Scan flops and clock
# gates come only from the RTL and our own scripts, and DFFHQx4 has no scan
# twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
# The outline is fixed at the RTL freeze of release 1.1 from the frozen
# netlist, at the planned starting utilization and aspect (scripts/outline.py
# derives it). A later change is absorbed inside it.
set die_width 160.326                 ;# um, long side south
set die_height 128.250
set core_margin 1.08                  ;# die edge to core, whole rows and sites
set core_utilization 0.56             ;# cells, taps and macros over the core at the start
set die_aspect 1.25                   ;# width over height
set macro_halo 1.08                   ;# rows kept clear around every macro
set frontend_pattern {u_fe_*}         ;# instances of the front-end band
set frontend_density 0.60
set frontend_band_min 10.8
set channel_density 50                ;# percent, in the channels of the ring pairs
# Offsets of a ring's pin column on the 144 nm grid where the M3 (36 nm) and
# M5 (48 nm) tracks repeat together. The detailed router left these clean on
# three rings or more of each orientation, and left columns at 0.104 dirty.
set ring_track_pitch 0.144
set ring_offset_mx 0.126
set ring_offset_r180 0.056
set ring_gap_min 0.05                 ;# back-to-back rings, beyond M1 to M3 spacing
set hit_fifo_offset 10.8              ;# its pin edge to the die's centre line
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                   ;# the kit's rule
set tap_row_min 14.0                  ;# shorter row pieces get no tap

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set adc_pins_per_channel 48
set adc_channel_gap 1.0               ;# edge free between channel groups
set hit_pin_pitch 0.384
set pin_min_distance 0.096
set pin_release_die {160.326 128.250} ;# um, the outline on which pins_release.tcl was drawn

# POWER GRID
# M5 and M6 straps repeat every 2.7 um, half the kit's pitch, because the
# densest logic dropped 5.5% at SS on the kit's 5.4 um in an estimate.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m5_macro_pitch 2.16               ;# over the macros, whose supply pins are M4
set m5_macro_offset 0.6
set macro_grid_halo 0.54              ;# inside the row halo, so the last rails get vias
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 2.7
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 2.0
set v6_cut_pitch {0.08 0.08}          ;# the deck's V6 spacing, wider than the LEF's
set supply_pin_layer M7

# PLACEMENT
set place_density 0.60
set place_seed 1
set max_fanout 24

# SPARE CELLS
# One group is 13 spares and its tie cell, 1.40 um2. The gates are LVT, so
# that a patch on a clk_core path keeps the speed of the logic around it.
set spare_group_cells {
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  inv   INVx1_ASAP7_75t_L    2
  buf2  BUFx2_ASAP7_75t_L    1
  buf4  BUFx4_ASAP7_75t_L    1
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L   1
  dff   DFFHQNx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_L  1
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_grid_pitch {20.0 16.0}      ;# um in x and y
set spare_macro_clearance 4.0         ;# um around every macro
set spare_ring_pattern {u_ring_*}
set spare_focus {
  control u_control.*      10
  hit     *u_hit_output.*  4
  sync    *sync_meta*      6
}

# PARASITICS
set clock_wire_layer M5               ;# trunks and leaves of the clock trees

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 16
# Each scan port keeps the clock of its chain in release 1.1, so that test
# programs and the chip's scan wiring of 1.1 still hold.
set scan_port_clocks {clk_core {0 1 2 3 4 10 11 12 13 14 15} clk_adc {6 7 8 9} hclk {5}}
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_master_format {SDFHx%s_ASAP7_75t_%s}
set scan_first_stage {sync_meta}      ;# a chain may not end on these
set scan_reset_ports {rst_core_n 0 rst_adc_n 0 hresetn 0 test_mode 0 scan_en 0}  ;# port values in reset

# VARIANT
# A derivative's settings come last and replace those above. Its back-end
# settings follow those of flow/settings_backend.tcl in the same way.
set flow_variant {}
if {[info exists ::env(FLOW_VARIANT)]} {
  set flow_variant $::env(FLOW_VARIANT)
}
if {$flow_variant ne {}} {
  source [file dirname [info script]]/settings_$flow_variant.tcl
}
