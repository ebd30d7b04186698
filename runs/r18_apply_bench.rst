Run r18: the apply bench on the RTL of 1.2 and of 1.3
=====================================================

tb/parkes_ctu_apply_tb.sv is a bench of its own for the fix of G3, written
from the interface note (Apply and hresetn, Apply while a domain is in
reset) and run as an extra bench of both sign-off configurations. It judges
each domain's settings from the ports alone. Two settings sets differ in
each domain: the ADC side in the thresholds and enables (which channels
trigger), the core side in the taps (the hit amplitude, 907 or 454), the
amplitude cut (the accepted bit) and the enables (hit or drop on channels
3 and 4). After each trial one pulse goes to channels 0 to 4, and the hits
and the DROPS counters show what each domain holds.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=sweep`` (seeds 1 and 2)
     - ``hresetn`` at every offset from the APPLY write's data phase to two
       cycles past the end of the crossing, in both directions between the
       sets, with a random delay before the write to vary the clk_adc phase;
       APPLY and STATUS read in every cycle up to 16 cycles after the reset
   * - ``test=domain`` (seed 3)
     - ``rst_core_n`` and ``rst_adc_n`` held through an apply, then
       ``hresetn`` while that domain is in reset, each domain reset in turn
       inside one ``hresetn``, and all three resets together (the defaults)
   * - ``test=mixed`` (seed 4)
     - a domain reset asserted with ``hresetn`` at offsets 0 to 6 and
       released after it, an APPLY or CTRL write in the first cycle after
       ``hresetn``, and a reference read during the completion
   * - ``test=inside`` (seed 5)
     - a domain reset that ends while ``hresetn`` is still asserted

On the RTL of release 1.2 (rtl/ at ee84306, +period_ns=1.0) every run
failed, with 11, 11, 11, 30 and 31 errors. The apply cut at offset 1
reached neither domain, a domain reset during or after ``hresetn`` reloaded
the defaults, and APPLY read 0 right after a reset that had cut a busy
crossing. The failing lines of the five runs are in
runs/r18_apply_bench_1.2.txt, for example::

    ERROR at 11128.883 ns: first to second, hresetn at offset 1: the first read after hresetn shows the apply idle, expected busy until the completion
    ERROR at 12403.883 ns: first to second, hresetn at offset 1: expected the second set in both domains; the ADC domain holds the first set, the core full taps, the open cut, channels 0x0b enabled and 0x00 disabled

On the first patch, which reloaded only the parts that were busy, ``inside``
failed in all 12 trials: a domain whose reset ended inside ``hresetn`` kept
its reset values (review finding H2). On the patch of eco/ every run passed
at 1.0 ns and at 0.8333 ns, in 5.4 s and 5.7 s of simulator time. A
completion with both domains out of reset took 5 hclk cycles and a
core-only reload 2; a write waiting on a completion ended 2 cycles after
the last busy cycle.

Four faults put into copies of the patched RTL were each caught: reloading
only the busy parts (``domain``, ``inside``), APPLY waiting for a domain in
reset (``domain``, ``mixed``, ``inside``), the applied settings reset when
either domain is in reset (``domain``, ``mixed``, ``inside``), and enables
dropped during a load (``sweep``, ``mixed``, ``inside``).

Sign-off's coverage check on the patched RTL ran every bench and passed at
both grades: 99.09% of lines and 98.03% of branches with every bench, 98.8%
and 97.6% from the top-level bench alone, as in 1.2.

Not tested: the 28-cycle bound while a reference access holds the core's
load (the reload ended inside the 9-cycle reference read), an overlap of the
two domain resets shorter than four cycles inside ``hresetn``, and a resend
that keeps an enable at 1 on channels other than channel 0.
