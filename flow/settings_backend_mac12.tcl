# SCHEDULED SKEW
# Offsets at SS from the mean latency of the registers of the same clock, set
# from the placed timing of the derivative at 1,000 ps (ideal clocks, hold at
# FF). An earlier pin takes setup from the macro's inputs and gives hold to
# them, and every group keeps far more setup into its pins than its offset.
#
# ring wclk    hold into the write inputs -0.6 ps at FF before the tree,
#              against the macro's 50 ps; setup into them +3,601 ps on
#              the 4 ns clk_adc. At the 8-lane unit's -85 ps the tree left
#              ring 0, at the west end of the ring row, at -69.7 ps, out
#              of tolerance, since the trim only delays a pin.
# ring rclk    hold into the read address and enable +40.7 ps at FF, setup
#              into them +624.8 ps and read data out +606.0 ps at SS
# u_reference  hold +29.8 ps (write address) and +34.4 ps (read address) at
#              FF, setup into the pins +150.5 ps (write data) and +237.8 ps
#              (read address) at SS, read data out +317.3 ps
# u_hit_fifo   hold -4.2 ps at FF (read address and write data), setup into
#              the pins +581.3 ps and read data out +554.3 ps at SS
set schedule {
  {u_ring_*.u_mem/wclk      -80}
  {u_ring_*.u_mem/rclk      -80}
  {u_reference.u_mem/*clk   -60}
  {u_hit_fifo.u_mem/*clk    -60}
}

# GLOBAL ROUTING
# M5 to M7 keep a tenth. At the 8-lane unit's 15%, M6 ran one track over
# its capacity of four on three gcells at the pin edge of ring 5, in the
# channel of ring pair 2, with M6 at 32% use over the whole die.
set layer_adjustments {M2-M4 0.20 M5-M7 0.10}
