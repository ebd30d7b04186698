r09: release 1.0 from a clean checkout
======================================

A fresh clone of commit 5db6e37, with nothing built and the locked limits
beside it only from the release step on, ran ``make signoff`` at its default
of 8 threads, and then ``signoff run signoff/parkes_ctu.toml --release`` in
a folder of its own.

``make signoff`` rebuilt synthesis through the views and ran the checks in
38 minutes on a loaded machine and exited with 0. Its sign-off run gave:

::

    PASS  mutants      2 of 2 items passed, 1621 s
            note: all: 93.3% by the design's own bench alone, which is what
            binds at a release
            note: control: 85.0% by the design's own bench alone, which is
            what binds at a release
    SIGNOFF PASS parkes_ctu: 29 passed; not applicable: lock, frozen,
    antenna, levels, faults

The lock check had nothing to compare in that step, because the clone stood
where no locked limits were beside it; the release step below had them. The
excerpt is in signoff/excerpts/r09_make_signoff.txt. Every own check after it
passed: floorplan (36 passed), clock report at SS and FF, budget report,
latency (72.4 cycles), scan shift through 16 chains, four-state reset on the
RTL and the final netlist with scan_out judged, LEF check, and the hand-off
timing. Their figures equal those of r08 to the last digit.

The release run took 25 minutes and passed every bar, with the locked
limits compared (excerpt in signoff/excerpts/r09_release.txt):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS parkes_ctu: 30 passed; not applicable: frozen, antenna,
    levels, faults

The goals check read ``die_area_um2`` at 21,628 (at most 21,650) and
``event_interval_lane_cycles`` at 296 (at most 320). Setup is +37.3 ps and
hold +6.2 ps at worst over both modes and all three corners.

The rebuilt layout is the layout of r08: the final DEF is identical byte for
byte, and the GDS differs only in the date stamps of its library and
structure records (1 and 239 records). The built LEF, Liberty and SDC views
equal the committed ones, which the [[rebuilt]] check confirmed.

Hand-off set alone
------------------

``make handoff-timing`` read only the kit's Liberty files, the handed-over
netlist, SPEF and SDC, one session a corner, and passed in both modes:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off / hand-off (ps)
     - hold, sign-off / hand-off (ps)
   * - func, SS
     - 37.3 / 29.8
     - 24.5 / 28.2
   * - func, FF
     - 320.2 / 319.3
     - 6.2 / 6.4
   * - shift, SS
     - 216.5 / 210.5
     - 24.5 / 28.2
   * - shift, FF
     - 595.3 / 592.0
     - 6.2 / 6.4

The hand-off SPEF is the router's own extraction, with heavier wires than
sign-off's fresh one, so setup reads up to 7.5 ps less and hold up to 3.7 ps
more (doc/integration.rst gives the detail).

Worst endpoints
---------------

The worst three setup and hold endpoints of each mode and corner, with their
class, are in signoff/excerpts/r09_worst_paths.txt, read from this run's
timing reports by scripts/worst_paths.py.

DRC windows
-----------

The drc check samples 48 of the die's 238 windows of about 10 um in each run.
Besides the release run's own draw we ran it alone with 21 seeds (1, 10, 6,
15, 39, 96, 17, 66, 80, 94, 100, 65, 108, 27, 35, 40, 43, 85, 95, 97, 105),
each in its own output folder, chosen from the draws of 115 seeds so that
together they cover every window that any draw reached. Every run found 0
markers outside the rules that stock blocks also break.
scripts/drc_windows.py places each run's windows on the grid (a run that
falls twice on one window fails) and counts them:

::

    FIGURE drc_windows_covered 233 of 238
    drc windows not covered: 0,4 0,8 0,10 4,4 8,2

The five windows left out (column, row from the south-west corner) lie 86%
to 99% under the register files (ring 0, rings 3 and 4, ring 4 and the
reference store), which have no layout here, and none of the 115 draws
picked them. They were not checked. The seeded runs read the GDS of r08,
whose records equal those of this run except the date stamps. The list of
runs is in signoff/excerpts/r09_drc_windows.txt.

Mutants
-------

At a release only the top-level bench counts. It caught 28 of 30 mutants over
all modules (at least 85% needed) and 17 of 20 in the control logic (at least
70%), against 25 of 30 and 16 of 20 in r08. The new catches are the settings
load stuck at 1, the bank select of that load and channel 0's trigger FIFO
full flag (run ``test=disable +then=banks_fifo``), and bit 2 of the coarse
time agreement stage stuck at 1 (``test=adc_sync``). Five survivors are left.
For each of them every run of the bench as it stood before the adc_sync run
was added was repeated with the mutant in place, logging every hit taken and
every AHB response with its time, and the traces equal those of the
unmutated design:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run sees it
   * - correlator ``x_base`` reset value (bit 7), and ``x_inject`` reset
       value (bit 0)
     - The correlator's clock gates stay closed after reset until the next
       start, which reloads ``x_base`` and recomputes ``x_inject`` before
       either is used. The first issue of every event reloads the point ring.
   * - engine ``gain_slot`` select
     - The slot pointer then toggles every cycle while the gain unit is idle.
       The divider takes 17 cycles, an even count, so the result lands in the
       right slot, and the gain still starts well before the correlation
       reads it.
   * - reference ``rd_ahb`` reset value
     - It gives one extra read-done in the first cycle after a core reset,
       while the core access logic, under the same reset, is idle.
   * - point buffer ``release`` term of ``measured``
     - The flag of the slot being correlated is cleared early, but only the
       gain start reads it, and the gain always starts before that slot's
       correlation does.

Another draw (``--seed 2``) fails the top-level bench alone at 25 of 30: the
reset bench alone catches three of its mutants (the core reset copy in the
ADC domain stuck at 0, a term of the FIFO read reset and the reference write
enable stuck at 1). Moving the reset runs into the top-level bench was tried
and did not build: the simulator wrote one C++ file of 54 MB that did not
compile in 10 minutes. That stays open.

Not checked, or estimates
-------------------------

- Every path at a register-file pin, the power and the IR drop rest on the
  register files' typical-only views and are estimates.
- The static IR drop has the block's own M7 pins as ideal supplies.
- LVS traced metal and vias to the cells' pins. The kit has no LVS deck, so
  no device was extracted, and the register files are black boxes taken as
  their LEF pins. The kit has no antenna rules.
- The 262 us link stall of the second review (S3) is too long for the bench
  and was not simulated.
