# CLOCKS
# The crossings keep the functional bound of one core period of the speed
# grade, in ps.
set core_period 833.3
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_adc -period 10000 [get_ports clk_adc]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The functional mode's clock slew limit of the grade, since the trees are
# the same.
set_max_transition -clock_path [expr {0.1 * $core_period}] [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their arcs carry twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# TEST PINS
# The scan flops shift, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# The reset ports drive the reset networks directly, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
foreach clock {clk_core clk_adc hclk} {
  set outside($clock) [at_mean_arrival $clock]
}

# FUNCTIONAL PORTS
# Every port has 40% of the shift period, from the mean clock arrival.
set adc_inputs [get_ports {adc_data[*] adc_sync}]
set_input_delay {*}$outside(clk_adc) -max 4000 $adc_inputs
set_input_delay {*}$outside(clk_adc) -min 0 $adc_inputs

set hit_outputs [get_ports {hit_data[*] hit_valid}]
set_input_delay {*}$outside(clk_core) -max 4000 [get_ports hit_ready]
set_input_delay {*}$outside(clk_core) -min 0 [get_ports hit_ready]
set_output_delay {*}$outside(clk_core) -max 4000 $hit_outputs
set_output_delay {*}$outside(clk_core) -min 0 $hit_outputs

# hresetn may fall at any time, and its release follows an hclk edge. It stays
# an AHB input on every path, the hclk reset flop included, because a
# set_max_delay from it would count the port's input delay against the
# one-period bound on asynchronous inputs. The AHB budget then bounds the
# assertion's path to that flop, and the release keeps its setup and hold.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$outside(hclk) -max 4000 $ahb_inputs
set_input_delay {*}$outside(hclk) -min 0 $ahb_inputs
set_output_delay {*}$outside(hclk) -max 4000 $ahb_outputs
set_output_delay {*}$outside(hclk) -min 0 $ahb_outputs

# TEST PORTS
set_input_delay {*}$outside(clk_core) -max 4000 [get_ports scan_en]
set_input_delay {*}$outside(clk_core) -min 0 [get_ports scan_en]

# Each scan chain stays within one clock, so each scan port is timed on the
# clock of the flop at its end of the chain. Before the chains are stitched
# the ports reach no flop and get no delay.
set scan_ends {}
foreach port [get_ports {scan_in[*]}] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    lappend scan_ends $port [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"]
  }
}
foreach port [get_ports {scan_out[*]}] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    lappend scan_ends $port $pin
  }
}
foreach {port clock_pin} $scan_ends {
  set clock [get_property $clock_pin clocks]
  if {[llength $clock] != 1} {
    continue
  }
  set clock [get_name $clock]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside($clock) -max 4000 $port
    set_input_delay {*}$outside($clock) -min 0 $port
  } else {
    set_output_delay {*}$outside($clock) -max 4000 $port
    set_output_delay {*}$outside($clock) -min 0 $port
  }
}

# RESETS AND TEST MODE
# rst_core_n and rst_adc_n are asynchronous. In shift they reach the reset
# networks through the bypass mux, and the first synchronizer stage as well.
# test_mode is static. All these paths are bounded to one core period, with
# no hold.
set async_inputs [get_ports {rst_core_n rst_adc_n test_mode}]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# CLOCK CROSSINGS
# The functional crossings stay bounded as in the functional mode. The shift
# clocks share a period but come from separate trees, so hold between them
# is not checked either.
set clocks {clk_core clk_adc hclk}

# First stage of each bit synchronizer, from the registers of the other two
# clocks. Its own domain's reset also reaches that stage and stays a normal
# path, as do ports.
foreach clock $clocks {
  set first_stages {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match *sync_meta* [get_full_name $cell]]} {
      lappend first_stages [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  set sources [all_registers -clock [lsearch -all -inline -not $clocks $clock] -clock_pins]
  # Foreign bit or Gray word into a synchronizer.
  set_max_delay $core_period -ignore_clock_latency -from $sources -to $first_stages
  set_false_path -hold -from $sources -to $first_stages
}

# Trigger FIFO words, written on clk_adc and read on clk_core.
set fifo_words [get_pins -hierarchical *fifo_mem*/CLK]
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# Held registers, sampled in another domain after a synchronized toggle.
set held_words [get_pins -hierarchical *_hold*/CLK]
set captures [get_pins -hierarchical *_xcap*/D]
set_max_delay $core_period -ignore_clock_latency -from $held_words -to $captures
set_false_path -hold -from $held_words -to $captures
