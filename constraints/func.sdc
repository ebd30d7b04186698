# CLOCKS
# The speed grade sets the core period in ps: 833.3 at 1.2 GHz, which the
# layout is built for, and 1000 at 1.0 GHz. Setup uncertainty is 3% of it,
# rounded up to 0.1 ps, and the crossings are bounded by one core period.
set core_period 833.3
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set core_uncertainty [expr {ceil(0.3 * $core_period) / 10.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_adc -period 4000 [get_ports clk_adc]
create_clock -name hclk -period 5000 [get_ports hclk]

set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_adc]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock slew stays within a tenth of the core period at every pin of the
# trees: 83.3 ps at 1.2 GHz, 100 ps at 1.0 GHz. The edge at a flop then takes
# the same share of the cycle at either grade, which bounds what slew adds to
# clock-to-output and setup on every path, and the register files' clock pins
# stay well inside their 227 ps tables.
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
# Timing sign-off holds scan_en and test_mode at their functional values. The
# layout leaves them free, so that repair also sees the shift paths and the
# reset bypass of the synchronizers.
if {[info exists ::env(HOLD_TEST_PINS)]} {
  # Scan shift is off in the functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronizers are in use, not bypassed.
  set_case_analysis 0 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
foreach clock {clk_core clk_adc hclk} {
  set outside($clock) [at_mean_arrival $clock]
}

# ADC INTERFACE
# The deserializers abut the block and send clk_adc with the data, so the
# budget counts from the clock pin.
set adc_inputs [get_ports {adc_data[*] adc_sync}]
set_input_delay -clock clk_adc -max 1600 $adc_inputs
set_input_delay -clock clk_adc -min 200 $adc_inputs

# HIT LINK
set hit_outputs [get_ports {hit_data[*] hit_valid}]
set_input_delay {*}$outside(clk_core) -max 450 [get_ports hit_ready]
set_input_delay {*}$outside(clk_core) -min 0 [get_ports hit_ready]
set_output_delay {*}$outside(clk_core) -max 450 $hit_outputs
set_output_delay {*}$outside(clk_core) -min 0 $hit_outputs

# AHB-LITE
# hresetn may fall at any time, and its release follows an hclk edge. It stays
# an AHB input on every path, the hclk reset flop included, because a
# set_max_delay from it would count the port's input delay against the
# one-period bound on asynchronous inputs. The AHB budget then bounds the
# assertion's path to that flop, and the release keeps its setup and hold.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$outside(hclk) -max 2500 $ahb_inputs
set_input_delay {*}$outside(hclk) -min 0 $ahb_inputs
set_output_delay {*}$outside(hclk) -max 2500 $ahb_outputs
set_output_delay {*}$outside(hclk) -min 0 $ahb_outputs

# TEST PORTS
# scan_en reaches registers of all three domains. It is timed on clk_core
# alone at 40% of the core period, as the scan ports are on their clocks,
# which leaves 500 ps at 1.2 GHz for its tree across the block.
set_input_delay {*}$outside(clk_core) -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside(clk_core) -min 0 [get_ports scan_en]

# Each scan chain stays within one clock, so each scan port is timed on the
# clock of the flop at its end of the chain, at 40% of that period. Before the
# chains are stitched the ports reach no flop and get no delay.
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
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside($clock) -max $budget $port
    set_input_delay {*}$outside($clock) -min 0 $port
  } else {
    set_output_delay {*}$outside($clock) -max $budget $port
    set_output_delay {*}$outside($clock) -min 0 $port
  }
}

# RESETS AND TEST MODE
# rst_core_n and rst_adc_n are asynchronous and enter the first stage of their
# domain's reset synchronizer. test_mode is static and, where the layout leaves
# it free, passes them through the bypass mux into the reset networks. All these
# paths are bounded to one core period, with no hold.
set async_inputs [get_ports {rst_core_n rst_adc_n test_mode}]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# CLOCK CROSSINGS
# Every crossing is bounded to one core period of data path, clock latency left
# out, which also keeps the skew between the bits of a Gray word within one
# destination period. Hold between unrelated clocks has no meaning.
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

# Trigger FIFO words are written on clk_adc and read on clk_core once the Gray
# write pointer has passed its synchronizer.
set fifo_words [get_pins -hierarchical *fifo_mem*/CLK]
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# Held registers are still while the destination samples them after a
# synchronized toggle.
set held_words [get_pins -hierarchical *_hold*/CLK]
set captures [get_pins -hierarchical *_xcap*/D]
set_max_delay $core_period -ignore_clock_latency -from $held_words -to $captures
set_false_path -hold -from $held_words -to $captures
