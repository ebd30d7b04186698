r28: the lane count across its range
====================================

Release 1.5 ordered the MAC slots by reference group, which met
320 / MAC_LANES only at 8 and 11 lanes. The new order (plan, Throughput and
latency) runs the points that a last group would leave to idle lanes as a
tail of 3 or 6 slots in three lag classes. It was written at a3e16d8 with the
tail after the groups on the last points, and changed at 8fa6ccc after the
review (M12-1, M12-2): the tail takes the first points and runs ahead of the
groups, and above 8 lanes a folding event waits only for the earlier fold's
points to be read, its write-back queued in the reference. The figures
below are those of 8fa6ccc.

Lane counts
-----------

``make lanes LANES="6 7 8 9 10 11 12"`` runs the main bench's twelve runs
at each count at 1.0 GHz in the simulator, from the same RTL with
``CTU_MAC_LANES`` defined. ``scripts/lane_check.py`` judges each count:

.. list-table::
   :header-rows: 1

   * - lanes
     - runs passed
     - interval (cycles)
     - interval x lanes
     - latency (cycles)
   * - 6
     - 11 of 12 (learn fails, a listed miss)
     - 49.00
     - 294.0
     - 84.4
   * - 7
     - 12
     - 43.00
     - 301.0
     - 78.4
   * - 8
     - 12
     - 37.00
     - 296.0
     - 72.4
   * - 9
     - 12
     - 34.00
     - 306.0
     - 69.4
   * - 10
     - 12
     - 31.00
     - 310.0
     - 66.4
   * - 11
     - 12
     - 28.41
     - 312.5
     - 63.4
   * - 12
     - 12
     - 27.49 (a listed miss)
     - 329.9
     - 60.4

Every run that passes has every record equal to the model's. Two misses
stay listed:

- 6 lanes, learn: the case offers an event every 49.7 core cycles (460
  hits in 5,720 words), faster than the 49-cycle interval, so records age out
  (5 to 8 drops a channel) and the hits differ from the model's, which
  expects none.
- 12 lanes, interval: the workload offers about one event per 27.5 cycles in
  its saturated stretch. A probe run (a scratch copy with display
  statements in the engine and the arbiter, not in the repository) showed
  616 of the 691 intervals between correlation ends in the stretch at
  exactly 25 cycles, and every trigger FIFO empty in 1,750 of the 2,145
  cycles in which the window path was idle. The other 395 idle cycles had a
  record waiting for its own busy channel; using all of them would still
  leave 26.9 cycles. The derivative's goal on this figure is in
  signoff/pending.

Saturated traffic
-----------------

``make slot-order`` runs the correlator and the reference store with the
engine's fold guard under saturated traffic, 8 patterns at each count, 56
runs, and checks every lag sum against the bench's model. All 56 passed
their sums. The mean intervals are in the plan's table; at 12 lanes they are
25.00 with no fold, 25.50 with every event folding and 26.72 with every event
folding under AHB reads at the port's full rate, the one listed miss
(limit 26.67). On a3e16d8's guard the review measured 33.00 at 10 to 12 lanes
with every event folding, and 27.97 at 12 lanes with one event in two.

The 8-lane unit
---------------

- Synthesis at 8 lanes gives the netlist of release 1.5 byte for byte
  (sha256 212ef7c7...), and placement at 12 threads its 4_place.def.
- ``make power-estimate STAGE=4_place`` reads 28.31 mW at 1.2 GHz and
  24.66 mW at 1.0 GHz, and the same on a clean checkout of 2c0f4aa.
- ``make equiv-release-units RELEASE_COMMIT=2c0f4aa TEST_INPUTS="scan_en
  test_en finish_wait"``: every module that reads ctu_pkg counts as changed
  and is compared. ctu_correlator (from reset), ctu_engine, the others and
  the top are EQUIVALENT. ctu_reference is REJECTED for its new output
  ``points_done``, which the 1.5 module does not have and which nothing
  reads at 8 lanes; the top's comparison, with the reference open inside
  it, is EQUIVALENT.
- Sign-off's lock, design and bench checks pass in the 1.2 GHz
  configuration (17 of 17 bench items).
- Sign-off's coverage and mutants at 1.2 and at 1.0 GHz, with the access bench, the same at both: 99.17%
  of lines and 98.07% of branches (release 1.5: 99.17% and 98.05%), mutants
  29 of 30 and 17 of 20 (1.5: 27 of 30 and 18 of 20; 1.4: 29 of 30 and 17 of
  20). The edited text of the reference and correlator moved the draw. In
  it the read-data nibble gate's mutant (13) is caught by the access bench's
  glitch run, the lag-2 sum gate's (4) survives, and mutant 29 is another,
  caught. The control draw has a new survivor, 99, the condition
  ``update_start`` of ``write_started`` inverted, for which we found no
  port-visible effect at 8 lanes.

Checks seen to fail
-------------------

``scripts/lane_check.py`` failed on the 8-lane logs read as 12 lanes (lane
count and interval), with one log missing, with a listed miss that passes,
and on the 6-lane logs without the learn miss listed.
``scripts/slot_check.py`` failed with the 12-lane miss not listed, with a
passing run listed as a miss, and on a run with the fold guard off under
AHB reads (26.71 cycles). The slot-order bench failed with 40 errors in 40
events at 12 lanes on a scratch copy whose class-2 lanes reload one tail
slot late.

Not run
-------

The slot-order bench stubs the fold arithmetic, so folds' results and the
gain's timing are covered only by the main and extra benches. The lane
counts other than 8 and 12 were not synthesized or laid out.
