r07: coarse time across adc_sync, and the layout after the change
=================================================================

The bench case ``adc_sync`` (ten syncs in mid-traffic at spacings of 64 to
1,416 words, and ``hit_ready`` held low from word 2,200 to 3,184 across a
pair of syncs 72 words apart) failed on the RTL of commit c4259d8 with one
wrong hit per channel:

::

    fail run/test=adc_sync: BENCH FAIL with 8 errors, after: ERROR at
    35763.130 ns: channel 0: hit 01000040080001ff (number 26) is none of
    the expected ones that follow

Each channel held a record whose window starts at the first of the pair.
After the second sync its age in the new time base was small, and its ring
addresses held words of the new time base with the same tags, so the fetch
passed it and the hit was built from baseline noise (amplitude 3, time 0).
With the synchronizer delay option on, one draw of the earlier random
source showed the core's copy of the coarse time going 71, 120, 0 across a
sync. That mixed value aged the held records out, which the rule allows,
while the other draws gave the same wrong hits. The delay option now takes
its choice from a shift register stirred by the synchronized bit, because
sign-off refuses system tasks in the RTL.

The fix (commit f68e46e) takes the core's copy only when two successive
samples agree and carries a sync epoch in every trigger record, so a record
of the earlier epoch is dropped and counted at its FIFO head or at the
fetch. On the fixed RTL the 12 runs of the top-level bench pass, the held
records are dropped and counted, and the extra bench with the delay option
passes ``test=adc_sync`` and ``test=workload``. Coverage stayed at 98.8% of
lines and 97.8% of branches from the top-level bench alone.

Layout
------

Synthesis of the fixed RTL gave 53,553 cells (12,791 registers, 10,779.5 um2)
against 51,929 (12,712, 10,660.2 um2). The change itself adds about 80
registers; the rest is a different mapping of the same logic, mostly 629
more AO32 and 724 more inverters. That is well beyond the 167 cells that r01
saw between runs after small edits, and we did not trace it further. The
outline stays fixed, and utilization at the floorplan rose from 55.87% to 56.47%.

At placement density 0.62 global routing overflowed by one track in three
g-cells, all at x = 130.5 um, y = 73 to 79 um, among the interpolator's
registers above ring 6. At 0.60 the same netlist routed with no overflow and
0 router markers, and the flow's own timing after the ECO read clk_core
+36.4 ps at SS with hold met. The clock report of that trial gave the ADC
capture registers 209.5 ps at SS and 126.7 ps at FF, 9 hold buffers on the
ADC inputs (0.1% of the hold buffer budget) and hold slack of +56.2 ps at
SS and +97.2 ps at FF on those inputs. All layout figures of this trial
were taken at 4 threads, before the scan chain change of r08, and are not
the release figures.
