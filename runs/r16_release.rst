Run r16: release 1.2
====================

Release 1.2 is commit e7bd4b8. It holds the RTL of 1.1 (frozen at 172cec5),
the layout of run r14 attempt d, its views, and the sign-off figures of both
grades recorded from that layout.

Clean checkout of the release commit
------------------------------------

A clean clone of e7bd4b8 with an empty build ran ``make signoff``, which
rebuilt every stage (synthesis, floorplan, grid, placement and scan, trees,
routing, ECO, finishing, views) and then ran the sign-off command at each
grade and every own check. The final DEF is byte for byte that of run r15
(sha256 9a54d6fc...). The excerpt is signoff/excerpts/r16_make_signoff.txt::

    SIGNOFF PASS parkes_ctu_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS parkes_ctu: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff exit 0

Every own check passed: the floorplan and scan check (each chain on its
port's 1.1 clock), the scan shift of all 16 chains, the four-state reset
check on the RTL and the final netlist, the LEF check (0 misses, 577 of 577
pins as in the 1.1 LEF), and at each grade the clock report (slew, insertion,
skew, schedule), the budget report (hold buffers 2.60%, SLVT 14.56%), the
latency run (73.0 cycles at 0.8333 ns, 72.4 at 1.0 ns), the hand-off timing
and the Liberty budget table.

An earlier clean checkout of dafd5fb, whose stage inputs are those of
e7bd4b8, gave 29 passed at 1.2 GHz and failed only ``record``, because the
first recording had left out two figures::

    fail listed: 2 figures are not in runs/signoff.csv (--record writes them): event_interval_lane_cycles, timed_endpoints

They were recorded from the release layout (``--record --only
bench,goals,constrained``) and committed as e7bd4b8. That run was stopped
during the 1.0 GHz sign-off.

Release runs
------------

On the same checkout, ``signoff run signoff/parkes_ctu_1200.toml --release``
and ``signoff run signoff/parkes_ctu.toml --release`` each gave SIGNOFF PASS
(30 passed, record included). The excerpt is signoff/excerpts/r16_release.txt::

    SIGNOFF PASS parkes_ctu_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS parkes_ctu: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - goal
     - 1.2 GHz
     - 1.0 GHz
   * - event interval times MAC lanes, bench at the grade's period
     - 296 (at most 320)
     - 296 (at most 320)
   * - die area
     - 20,562 um2 (at most 20,562)
     - 20,562 um2 (at most 21,650, and our goal of 20,562)

At a release the bars bind on the top-level bench alone: 98.8% of lines and
97.6% of branches, 29 of 30 mutants and 17 of 20 in control logic, the same
survivors as in 1.1. make signoff took 3,268 s and the two release runs
2,412 s, on a machine shared with other runs.

Releases 1.0 and 1.1 rebuilt
----------------------------

Clean checkouts of 5db6e37 (1.0) and 9a92a41 (1.1) ran ``make signoff``
with the installed tools. Each rebuilt its layout with the DEF of its
release (1.1: sha256 6d4cf6e9..., as in run r13; 1.0: 75d102df..., as in
the rebuild of run r13, which equals r09). In each, 29 checks passed and
only the lock check failed, and every own check passed::

    fail files: 1 of 69 locked files are missing or changed: signoff/parkes_ctu_1200.limits.toml
    SIGNOFF FAIL parkes_ctu (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults

Their checkouts predate the grade's locked limits file, so the lock check
reads it as missing. Nothing was changed in them to pass it. The excerpt is
signoff/excerpts/r16_rebuilds.txt. The 1.0 layout was built by a first
``make signoff`` on its checkout whose sign-off run was stopped; a second
one found every stage up to date and ran the sign-off command and the own
checks.

Equivalence with release 1.1
----------------------------

No RTL file changed since 1.1, and ``make equiv-release-units`` shows the
RTL files equal to those of 9a92a41 (it failed on an added file, as a check
of the rule). ``make equiv-release`` compared the synthesized netlist of
release 1.2, mapped for 833.3 ps, with the 1.1 RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

CI
--

``bash .ci/run`` on a clean clone of 066779b, with an empty HOME, passed in
862 s: the lock, design, bench, coverage and mutants checks at 1.2 GHz, the
design and bench checks at 1.0 GHz, synthesis, placement, equivalence, the
early run of each grade and the floorplan check (6 passed, 0 failed).

DRC windows
-----------

The drc check of sign-off reads 45 of the die's 221 windows of about 10 um
in each run. Besides the default draw we ran it alone with 21 seeds (7, 2,
9, 23, 32, 46, 47, 51, 68, 4, 19, 29, 24, 30, 38, 35, 65, 77, 85, 96, 97),
each in its own output folder, chosen from the draws of seeds 1 to 98. A run
cuts every window before the deck starts, so a draw can be read by starting
a run and stopping it; those stopped runs are not results. Each seed run in
full was the one that added the most windows not yet covered. The runs read
the GDS of run r15, whose records equal those of the release run's GDS
except the date stamps of the library and its structures. Every run found 0
markers outside the rules that stock blocks also break (38,768 to 41,149 a
run in those rules, not judged). The list is in
signoff/excerpts/r16_drc_windows.txt::

    drc windows: build/drc_seed_35/drc/window6.gds falls on window 8,5 a second time
    FIGURE drc_windows_covered 213 of 221
    drc windows not covered: 0,2 0,3 0,4 0,8 8,4 12,2 12,4 16,4

Window 8,4 was checked: our counting script places a window at the median
centre of its shapes, and the cell row just above the register files of
rings 3 and 4 pulled one window of seed 35 onto 8,5. Every shape of that
window file touches window 8,4 enlarged by 0.6 um, as the check cuts it,
while 1,385 of its 10,883 shapes miss 8,5. The script therefore failed that
run as a double draw, which it is not. This is a weakness of our script,
left as it is. 214 of 221 windows were checked.

The seven windows left out (column, row from the south-west corner) lie
mostly under the register files, which have no layout here, and none of the
100 draws picked them. They were not checked.

.. list-table::
   :header-rows: 1

   * - window
     - under
   * - 0,2 and 0,3
     - ``u_ring_0.u_mem``, 87%
   * - 0,4
     - ``u_ring_0.u_mem``, 75%
   * - 0,8
     - ``u_reference.u_mem``, 89%
   * - 12,2
     - ``u_ring_5.u_mem`` 69%, ``u_ring_6.u_mem`` 30%
   * - 12,4
     - ``u_ring_5.u_mem`` 59%, ``u_ring_6.u_mem`` 26%
   * - 16,4
     - ``u_ring_7.u_mem``, 75%

What was not checked
--------------------

The register files have typical-only views, so their paths, power and IR
drop are estimates. The IR drop is the block's own, with ideal supplies at
its M7 pins.
