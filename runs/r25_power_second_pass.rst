r25 power, second pass
======================

Release 1.4 drew 29.97 mW at 1.2 GHz and 25.95 mW at 1.0 GHz (run r23),
0.64 and 0.65 mW above its goals. The causes that the second pass answers
are in runs/r24_power_causes_1200.txt and runs/r24_power_causes_1000.txt:
16 reference reads an event where the correlation needs 6, MAC lanes whose
operands both change in every slot (1.20 mW of their 2.08 mW in registers,
0.45 mW of it in the turning point ring), an ungated clk_core tree of 0.86
mW, and 3,644 repair buffers.

Each measure was judged with ``make power-estimate`` at placement
(``STAGE=4_place``, TT, the bench's workload on the RTL) on a build of its
own, against release 1.4 at the same stage. The estimate reads the MAC
lanes about 40% above sign-off, so its figures compare measures and are not
sign-off's.

.. list-table::
   :header-rows: 1

   * - build
     - estimate at 1.2 GHz (mW)
     - estimate at 1.0 GHz (mW)
   * - release 1.4 (a clean checkout of 82747f2)
     - 30.18
     - 26.23
   * - reference tops alone
     - 29.79 (-0.39)
     - 25.92 (-0.31)
   * - MAC slot order alone
     - 28.89 (-1.29)
     - 25.14 (-1.09)

At clock tree the MAC order read 32.11 to 30.54 mW at 1.2 GHz and 27.81 to
26.52 mW at 1.0 GHz, the MAC lanes 2.91 to 1.49 mW.

Both measures together were laid out to GDS (``make final`` at 8 threads,
then the ECO stage with no patch) and measured with ``signoff run --only
power`` at each grade:

.. list-table::
   :header-rows: 1

   * - layout
     - power at 1.2 GHz (mW)
     - power at 1.0 GHz (mW)
     - controlled, 1.2 / 1.0 GHz (mW)
   * - release 1.4 (run r23)
     - 29.97
     - 25.95
     - 11.97 / 10.95
   * - both measures
     - 28.28 (-1.69)
     - 24.54 (-1.41)
     - 10.28 / 9.54
   * - goals
     - 29.33
     - 25.30
     - 11.33 / 10.30

Against release 1.3 (13.34 and 12.12 mW controlled) that is 22.9% and
21.3% less controlled power, where 15% was asked. The power check notes
that its activity has no cell delays, so glitch power is left out. The flow
reported setup +47.5 ps at SS and hold +10.7 ps at FF after routing, and the
threshold-voltage step took SLVT from 16.62% to 7.30% of cells.

The first layout of this set stopped in global routing. Two M6 edges over
ring 2's pin column, at (48.45, 34.77) and (48.45, 37.62) um, showed a usage
of 7 against a capacity of 6 and 8 against 7, while the router reported
"2 gcell edges exceed the adjusted capacity by 2 tracks; all have free
tracks". The nets there were trigger FIFO 0 and 1 memory flops placed on
both sides of rings 1 and 2, their scan links, and ADC setting holds
driven from the other side: against the 1.4 placement, 178 nets with a pin
in the ring band crossed rings 1 and 2 where 121 had. M6 is the only
horizontal layer above the rings. Forbidding the router's closer tracks
(``-keep_to_tracks``) gave the same routes. We kept the route stage's rule
as it is. The release candidate, with the applied-reset fix of finding B1
in the regfile, placed otherwise and reported no congested edge at all.

The new benches found two faults (design review, Review of release 1.5):

- ``overlap`` failed on the 1.4 RTL at both grades and seeds 1 to 3: with
  both domain resets released on the hclk edge on which ``hresetn`` falls,
  or one or two cycles before it, the applied settings returned to their
  defaults after one to three cycles with both copies in reset, where the
  note asks for four in a row (B1). The regfile now resets them only after
  four consecutive cycles, and the run passes.
- ``reference:resets``, written to the 1.4 note, failed on the 1.5 RTL: a
  core reset that cuts a write-back leaves points whose pieces in different
  words are old and new (B2). The note now states that rule and the run
  checks it. It fails when only old values are allowed.

``make equiv-release-units RELEASE_COMMIT=82747f2``: the 28 modules that
this pass leaves alone are the text of 1.4. The three it changes are not
equal at their outputs from reset, each by design. The correlator's peak
registers take the lag sums in another order between ``peak_valid`` pulses,
and with the reference still landing it stalls on other cycles. The
reference's memory pins see another layout. The regfile resets the applied
registers later. The benches cover them: the lock bench, the reset, apply,
power, reference and overlap benches, all passing at both grades on the
1.5 RTL.

Not run here: sign-off's other checks on this layout, which the release
run (r26) makes on the candidate; a timed simulation for glitch power.
