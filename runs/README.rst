Runs
====

One row a run, newest last. WNS and TNS are clk_core setup at SS unless the
row says otherwise; "placement" figures use placement parasitics and ideal
clocks. A record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01 lane sweep
     - 9f153f9
     - synthesis, 6 to 12 lanes
     - +1 to +10 (estimate)
     - 
     - not run
     - 
     - 
     - 10,842 at 8 lanes
     - r01_lanes.rst
   * - r02a first placement
     - e300dea
     - placement
     - -1,597 (hresetn), -313 otherwise
     - -28,258
     - not run
     - 0 (trial)
     - 
     - 10,858 (synthesis)
     - r02_first_placement.rst
   * - r02b hresetn fix
     - 9f153f9
     - placement
     - -52.4
     - -2,235
     - not run
     - not run
     - 
     - 12,209 (placed)
     - r02_first_placement.rst
   * - r03 data resets out, test pins held in synthesis
     - e8dfb57
     - placement
     - -49.8
     - -510
     - not run
     - not run
     - 
     - 12,018 (placed)
     - r03_data_resets.rst
   * - r04 coverage and mutants
     - 27ef659
     - RTL benches
     - 
     - 
     - 
     - 
     - 
     - 
     - r04_coverage_mutants.rst
   * - r05 first full pass
     - 28385d7
     - GDS, sign-off PASS
     - +37.0 (all modes and corners)
     - 0
     - +2.8 ps
     - 0
     - 0 (router), 0 (deck)
     - 9,601 cells, 21,628 die
     - r05_first_full_pass.rst
   * - r06 make signoff, clean checkout
     - 7242ba9
     - GDS, views, sign-off PASS, own checks pass
     - +37.0
     - 0
     - +2.8 ps
     - 0
     - 0
     - 9,601 cells, 21,628 die
     - r05_first_full_pass.rst
   * - r07 coarse time across adc_sync
     - f68e46e, 7555409
     - bench; GDS (trial at 4 threads)
     - +36.4 (flow's timing after the ECO)
     - 0
     - met (flow's timing)
     - 3 at density 0.62, 0 at 0.60
     - 0 (router)
     - 53,553 cells (synthesis)
     - r07_sync_epoch.rst
   * - r08 release layout
     - efb3aa9
     - GDS, views, sign-off 28 passed, mutants failed (25 of 30)
     - +37.3 (all modes and corners)
     - 0
     - +6.2 ps
     - 0
     - 0 (router), 0 (deck)
     - 9,666 cells, 21,628 die
     - r08_release_layout.rst
   * - r09 release 1.0, clean checkout
     - 5db6e37
     - GDS, views, SIGNOFF PASS with and without --release, own checks pass
     - +37.3 (all modes and corners)
     - 0
     - +6.2 ps
     - 0
     - 0 (router), 0 (deck, 233 of 238 windows)
     - 9,666 cells, 21,628 die
     - r09_release.rst
   * - r10 area of release 1.0
     - 5db6e37
     - synthesis, area report
     - 
     - 
     - 
     - 
     - 
     - 9,005.9 at scan size, 53,543 cells
     - r10_area.rst
   * - r11 netlist and outline of release 1.1
     - 7588d0c to 172cec5
     - synthesis, three attempts at the area goal
     - 0 to +4 (estimate)
     - 
     - 
     - 
     - 
     - 8,280.8 at scan size, 44,378 cells, 20,562 die
     - r11_outline.rst
   * - r12a provisional outline
     - 857d7be
     - GDS, sign-off slack and clocks
     - +31.9 (all modes and corners)
     - 0
     - +2.7 ps
     - 0
     - 0 (router)
     - 20,824 die
     - r12_layout.rst
   * - r12b to r12g frozen outline
     - 2955f1b, 172cec5
     - GDS, sign-off slack, clock report, own checks
     - +29.5 to +35.2
     - 0
     - -0.2 to +7.0 ps
     - 0
     - 0 (router)
     - 20,562 die
     - r12_layout.rst
   * - r13 release 1.1, clean checkout
     - 333e8d4, 9a92a41
     - GDS, views, SIGNOFF PASS with and without --release after the record, own checks pass
     - +29.5 (all modes and corners)
     - 0
     - +7.0 ps
     - 0
     - 0 (router)
     - 9,023 cells, 20,562 die
     - r13_release.rst
   * - r14 1.1 layout at 833.3 ps
     - 333e8d4
     - timing by path class, no change
     - -138.5
     - -30,952
     - +6.1 ps
     - 
     - 
     - 9,023 cells
     - r14_grade.rst
   * - r14a the 1.1 flow at 833.3 ps
     - 7687b78
     - GDS, sign-off slack; 121 pins moved, rejected
     - +16.2 (flow's extraction)
     - 0
     - +7.4 ps
     - 0
     - 0 (router)
     - 20,562 die
     - r14_grade.rst
   * - r14 1.1 pins
     - 07dcfb2
     - global route, one edge over
     - 
     - 
     - 
     - 1 edge
     - 
     - 
     - r14_grade.rst
   * - r14b scan_en at 40% of the period
     - 07dcfb2
     - GDS, sign-off slack, bench, coverage
     - +40.1 (flow's extraction)
     - 0
     - +9.5 ps
     - 0
     - 0 (router)
     - 9,155 cells
     - r14_grade.rst
   * - r14c slew limit of the grade
     - f60f785
     - GDS, own checks; scan ports 1 and 5 swapped, rejected
     - +35.7 (flow's extraction)
     - 0
     - +8.7 ps
     - 0
     - 0 (router)
     - 9,205 cells
     - r14_grade.rst
   * - r14d scan ports on their 1.1 clocks, M2 to M4 at a fifth
     - 49e5987
     - GDS, views, own checks
     - +34.4 (flow's extraction)
     - 0
     - +8.5 ps
     - 0
     - 0 (router)
     - 9,126 cells, 20,562 die
     - r14_grade.rst
   * - r15 release 1.2 layout, both grades
     - 49e5987
     - sign-off at 1.2 and 1.0 GHz (record only), own checks at both
     - +41.0 at 1.2 GHz, +202.7 at 1.0 GHz
     - 0
     - +8.5 ps
     - 0
     - 0 (router)
     - 9,126 cells, 20,562 die
     - r15_grades.rst
   * - r16 release 1.2, clean checkout
     - e7bd4b8
     - GDS, views, SIGNOFF PASS at both grades with make signoff, own checks pass at both, release runs
     - +41.0 at 1.2 GHz, +202.7 at 1.0 GHz
     - 0
     - +8.5 ps
     - 0
     - 0 (router), 0 outside stock rules in 214 of 221 DRC windows
     - 9,126 cells, 20,562 die
     - r16_release.rst
   * - r17 base of 1.3, spare cells
     - b3cd29c
     - GDS, views, make signoff at both grades (rebuilt and record failed, then recorded), own checks pass at both; then SIGNOFF PASS at both on a clean checkout of 6c5ef82
     - +42.8 at 1.2 GHz, +204.5 at 1.0 GHz
     - 0
     - +7.5 ps
     - 0
     - 0 (router)
     - 9,340 cells with 88 of spares, 20,562 die
     - r17_spares.rst
   * - r18 apply bench
     - 159a5c1
     - bench on the RTL of 1.2 (fails) and of 1.3 (passes), both periods; coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - r18_apply_bench.rst
   * - r19 metal-only ECO of G3
     - 159a5c1
     - ECO on the routed base, report, sign-off frozen, equiv, rtl, slack at 1.2 GHz
     - +42.8 at 1.2 GHz
     - 0
     - +7.5 ps
     - 0
     - 0 (router)
     - 9,340 cells (11 spares used), 20,562 die
     - r19_eco.rst
   * - r20 release 1.3, clean checkout
     - 159a5c1
     - base and ECO rebuilt, views, SIGNOFF PASS at both grades with make signoff (frozen included), own checks pass at both, release runs PASS; clean rebuild of 1.2
     - +42.8 at 1.2 GHz, +204.5 at 1.0 GHz
     - 0
     - +7.5 ps
     - 0
     - 0 (router), 0 outside stock rules in the default draws
     - 9,340 cells, 20,562 die
     - r20_release.rst
   * - r21 power breakdown of 1.3
     - 159a5c1
     - sign-off power runs of the release at both grades split by unit, register-file pin, access count, clock gate and idle register group
     - +42.8 at 1.2 GHz
     - 0
     - +7.5 ps
     - 0
     - not run
     - 9,340 cells, 20,562 die
     - r21_power_breakdown_1200.txt, r21_power_breakdown_1000.txt
   * - r22 power measures
     - e7a22a3
     - two RTL steps and a tree setting, each laid out to GDS and measured by sign-off's power and slack at both grades; unit equivalence with 1.3; DRC windows of the 1.3 ECO
     - +35.6, then +30.6 at 1.2 GHz
     - 0
     - +8.2, then +3.7 ps
     - 1 track at one gcell, then 0
     - 0 outside stock rules in three seeded draws of 1.3
     - 12,138 design area after the second step (flow)
     - r22_power_measures.rst
   * - r23 release 1.4, clean checkout
     - 82747f2
     - layout and views, make signoff OPEN at both grades (power goals), own checks pass, release runs FAIL on the goals alone; seven seeded DRC draws; clean rebuild of 1.3
     - +59.8 at 1.2 GHz, +202.1 at 1.0 GHz
     - 0
     - +2.9 ps
     - 0 (one edge over the adjusted capacity with free tracks)
     - 0 (router), 0 outside stock rules in the default and seven seeded draws
     - 9,248.8 cells, 20,562 die
     - r23_release.rst
   * - r24 power causes of 1.4
     - 82747f2
     - sign-off power runs of the 1.4 release at both grades: reference reads by purpose, MAC operand and product toggles, ungated tree sinks by unit, repair buffers by cause and path
     - +59.8 at 1.2 GHz
     - 0
     - +2.9 ps
     - 0
     - not run
     - 9,248.8 cells, 20,562 die
     - r24_power_causes_1200.txt, r24_power_causes_1000.txt
   * - r25 power, second pass
     - f7b5483 with the 1.5 reference and correlator, before the regfile fix
     - each measure estimated at placement on its own build; both laid out to GDS and measured by sign-off's power check at both grades; first layout stopped at global route
     - +47.5 at 1.2 GHz (flow, after routing)
     - 0
     - +10.7 ps (flow, FF)
     - 2 edges over the adjusted capacity on M6 (first layout), then none on the candidate
     - 0 (router)
     - not measured
     - r25_power_second_pass.rst, r25_power_breakdown_1200.txt, r25_power_breakdown_1000.txt
   * - r26 release 1.5, clean checkout
     - 2c0f4aa
     - base and ECO with no patch, views, make signoff SIGNOFF PASS at both grades, own checks pass, release runs PASS at both grades; seeded DRC draws; clean rebuild of 1.4
     - +41.1 at 1.2 GHz, +202.8 at 1.0 GHz
     - 0
     - +6.5 ps
     - 0
     - 0 (router), 0 in the default and 15 seeded draws (207 of 221 windows)
     - 9,320.6 cells, 20,562 die
     - r26_release.rst
   * - r27 power with folds
     - 2c0f4aa layout, study configuration signoff/parkes_ctu_folds.toml
     - sign-off's power check at both grades on the bench's learn run, every event folding; breakdown with the reference's power by purpose
     - +41.1 at 1.2 GHz
     - 0
     - +6.5 ps
     - 0
     - not run
     - 9,320.6 cells, 20,562 die
     - r27_power_folds_1200.txt, r27_power_folds_1000.txt
   * - r28 lane counts
     - 8fa6ccc
     - the main bench at 6 to 12 lanes, the slot-order bench, the 8-lane unit against release 1.5 (netlist, placement, power estimate, release units), coverage and mutants at 1.2 GHz
     - not run
     - 
     - not run
     - 
     - 
     - 47,177 cells at 8 lanes (the 1.5 netlist)
     - r28_lanes.rst
   * - r29 derivative parkes_ctu_mac12
     - a3e16d8, then 8fa6ccc
     - GDS and a full sign-off run at 1.0 GHz, twice; SIGNOFF OPEN on the frozen RTL (the interval goal pending)
     - +26.2
     - 0
     - +11.2 ps
     - 0
     - 0 (router), 0 in the default draw (48 of 238 windows)
     - 9,715.5 cells, 21,614 die
     - r29_mac12.rst
   * - r30 hresetn asserted at any time
     - edb847a to 071af96
     - the split bench before and after the change; GDS of the 8-lane unit and of the derivative, full sign-off runs of the three configurations
     - +39.6 at 1.2 GHz, +28.7 (derivative)
     - 0
     - +4.9 ps, +10.3 ps (derivative)
     - 0 (one M6 edge in the trial of 8f85cd2)
     - 0 (router), 0 in 185 of 221 windows (137 of 238 on the derivative)
     - 9,287.4 cells, 20,562 die; 9,735.0 cells, 21,614 die
     - r30_hreset.rst, r30_spare_report.txt
