r30: hresetn asserted at any time, and new layouts of both units
================================================================

AHB-Lite lets the fabric assert ``hresetn`` asynchronously and release it
after a rising edge of ``hclk``. Up to 0e9d610 the port was the hclk
domain's synchronous reset directly, so an assertion just before an edge
reached each register through its own path and setup window. Two cases
show what can follow:

- An APPLY write whose data phase ends at that edge: the applied-register
  gate passes its pulse while the send flags see the reset, so both domains
  keep the old settings with the new ones in the applied registers, or a
  runt pulse loads only some bits of them.
- A reference write launched at that edge: some bits of ``access_hold``
  clear while others load and the request toggle flips, so the core writes
  part of the data at an address made of old and new bits.

The fix
-------

At edb847a the assertion passes one flop, ``u_reset_gen.hrst_q``, and the
hclk reset is that flop ANDed with the port, so every hclk register sees the
assertion at the same edge. The release still comes from the port. In test
mode the port bypasses the flop.

That alone put the reset one edge later at the ports, and the locked apply
bench and our overlap bench failed on it (for example "hresetn at offset 0:
expected the first set in both domains", and at offsets 4 and 5 "the first
read after hresetn shows the apply idle, expected busy until the
completion"). Three registers of the register file now keep the outcome of a
reset at the first edge at which ``hresetn`` is asserted: the APPLY write
commits one edge after its data phase (``apply_pending``), the reload flags
take busy as it was when the flop took the reset (``core_busy_held``,
``adc_busy_held``), and the whole-unit reset window shifts in the copies one
edge late (``both_in_reset``). Every bench of the 8-lane configurations then
passed in the simulator (the main bench, the reset, apply, overlap, access,
power and reference benches, and the synchronizer-delay runs). A plain apply
now reads busy for 6 hclk cycles in the apply bench, against 5 before.

``make hreset-split`` runs two instances under one stimulus with
``hresetn`` falling 0.2 ns before an hclk edge in one and 0.2 ns after it in
the other, and gives each hclk flop of the first its own or the other's
value bit by bit at that edge. On the RTL of 0e9d610 it failed 12 of its 80
runs:

::

  hreset-split +case=apply +edge=0 +late=0 +seed=1: BENCH FAIL with 5 errors
  ERROR at 1308.870 ns: after hresetn: the applied registers do not hold one apply whole
  hreset-split +case=reference +edge=0 +late=1 +seed=1: BENCH FAIL with 1 errors
  ERROR at 513.870 ns: channel 0 point 1 changed from 0x9ab25ea5 to 0xc0c80d00, never addressed

On edb847a all 80 pass, at 8 and at 12 lanes, and the two instances differ
in no hclk flop at the split. The reference case fails only where the
other domains' copies of the reset resolve a cycle late (``+late=1``), and
only for masks that take both the write bit and address bit 8 from the
second instance, so two of its four masks catch it.

A set_max_delay of one core period from ``hresetn`` to the flop counts the
port's 2.5 ns input delay, and the early check failed it (``set_max_delay:
3.3333 (at most 0.8333)``). The port stays an AHB input on every path
(eb88af6). Sign-off's crossing check passes with it, and the port budget
report reads 623.0 ps of setup and 36.7 ps of hold slack on ``hresetn`` at
1.2 GHz.

The layouts
-----------

The first 8-lane layout of the fixed RTL (cafd582, 47,163 cells after
synthesis) routed clean with setup +22 ps at the flow's last stage, but our
clock report failed it: ``clock_skew_clk_core_ss_ps 82.6 (MISS, limit 80)``
and the reference's register-file clocks 28.4 and 28.2 ps late against
their -60 ps offset. Right after the tree was built the clk_core registers
spanned 228.7 to 255.9 ps, and hanging the register-file gates on their
taps took the latest to 316.5 ps. The taps of the reference and of ring pair
0 were trunk nets, and the gates' load slowed about 640 registers of the
reference below them.

Taking taps to leaf nets alone (8f85cd2) put ten groups on branches from
the root. The branch of ring pair 2 then crossed the die, and global route
left one M6 edge at 8 tracks of 7. At 071af96 trunk taps serve again, and
where a domain's registers spread beyond 40 ps the group whose tap lies
nearest above the latest register moves to a branch of its own. In the
8-lane layout the reference's group and ring pairs 0 and 2 moved; in the
derivative the reference's group, ring pair 0 and the hit FIFO.

Sign-off
--------

``signoff run CONFIG -j 8 --record`` on each layout (the derivative at
``-j 6``), from the layouts built at 071af96 (views committed at 0333112).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 GHz, release 1.5 (r26)
     - 1.2 GHz, r30
     - 1.0 GHz, r30
     - derivative, r30
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF OPEN, 27 passed; open the interval goal (pending)
   * - setup, hold (both modes, SS, TT, FF)
     - +41.1 ps, +6.5 ps
     - +39.6 ps, +4.9 ps
     - +193.8 ps, +4.9 ps
     - +28.7 ps, +10.3 ps
   * - power at TT, bench workload
     - 28.23 mW
     - 28.35 mW (goal 29.33)
     - 24.60 mW (goal 25.30; 1.5: 24.51)
     - 25.47 mW
   * - IR drop, worst rail
     - 0.212%
     - 0.214%
     - 0.179% (1.5: 0.177%)
     - 0.198%
   * - cells after synthesis, cell area
     - 47,167, 9,320.6 um2
     - 47,153, 9,287.4 um2
     - the same layout
     - 50,247, 9,735.0 um2
   * - coverage, mutants
     - 99.17%, 98.05%; 27 of 30, 18 of 20
     - 99.18%, 98.08%; 29 of 30, 17 of 20
     - as at 1.2 GHz
     - 99.21%, 98.35%; 29 of 30, 17 of 20
   * - DRC (windows read), router
     - 0 in 207 of 221 windows, 0
     - 0 in 185 of 221 windows, 0
     - the same layout
     - 0 in 137 of 238 windows, 0

Our checks on the final layouts, all passed (make's own checks, run at each
grade where they read the constraints):

.. list-table::
   :header-rows: 1

   * - figure
     - 8-lane, r30
     - derivative, r30
   * - insertion at SS (clk_core, clk_adc, hclk)
     - 263.9, 234.4, 185.6 ps
     - 291.4, 235.1, 172.5 ps
   * - skew at SS
     - 29.6, 43.6, 29.1 ps (release 1.5: 36.9, 27.2, 17.5)
     - 34.9, 22.8, 23.4 ps
   * - worst schedule error
     - 6.8 ps (``u_ring_6`` read clock)
     - 6.4 ps (``u_hit_fifo`` write clock)
   * - clock slew, SS and FF
     - 78.1, 69.4 ps
     - 76.1, 52.1 ps
   * - hold buffers, SLVT
     - 2.09%, 7.03%
     - 2.49%, 3.78%
   * - latency (bench)
     - 73.0 cycles at 1.2 GHz, 72.4 at 1.0 GHz
     - 60.4 cycles
   * - hand-off timing, worst
     - setup +36.6 ps (1.2 GHz), hold +4.7 ps (shift, FF)
     - setup +22.9 ps, hold +11.7 ps

Flowcheck (36 of 36), the scan shift and reset simulations, the LEF check,
the ECO report (no spare used, no mask changed) and the ECO's equivalence
passed on the 8-lane layout, and the same checks but the ECO's on the
derivative. The spare census of the new layout is r30_spare_report.txt
(63 groups, 819 spares, all free), and short excerpts of the sign-off runs
are in signoff/excerpts/r30_hreset.txt.

Not run or not checked
----------------------

- DRC: the full runs read the default draw of windows (45 of 221, and 48 of
  238 on the derivative). Seeded drc runs on the same layouts then brought
  the 8-lane layout to 185 of 221 windows (seeds 2, 7, 1, 4, 9, 6, 17 and 3)
  and the derivative to 137 of 238 (seeds 2, 7 and 1), every run with 0
  violations (signoff/excerpts/r30_drc_windows.txt). The other windows were
  not read.
- The release bars (``signoff run CONFIG --release``) were not run; the
  work is not a release.
- The derivative's views were built and are not committed.
- The 1.5 layout was not patched: this is a new layout, and no ECO script
  or patch was written for it.
