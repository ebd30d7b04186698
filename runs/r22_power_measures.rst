r22 power measures
==================

Release 1.3 drew 31.34 mW at 1.2 GHz and 27.12 mW at 1.0 GHz in sign-off's
power check (run r20), 13.34 and 12.12 mW of it controlled (plan, Power).
The breakdown of that run (runs/r21_power_breakdown_1200.txt and
runs/r21_power_breakdown_1000.txt, written by ``make power-breakdown``)
showed the register files at 5.87 mW with their accesses at what the
function needs outside the resets, the MAC lanes at 2.27 mW with every
product used, and about 1.45 mW in registers that were clocked without
doing useful work: the window fetch's pair registers (0.35 mW, no gate),
the hit output's skid and output registers (0.18 mW, gates that never
close while ``hit_ready`` is high), the correlator's peak registers and the
trigger FIFO pointers, and the register-file clocks during the workload's
final reset.

Each step was laid out in full on its own build (``make final`` at 8
threads) and measured with ``signoff run --only power`` (and ``slack``) at
both grades, in scratch configurations that read the base layout's files.
Gains are against the step before.

.. list-table::
   :header-rows: 1

   * - step
     - power at 1.2 GHz (mW)
     - power at 1.0 GHz (mW)
     - setup at 1.2 GHz (ps)
     - hold (ps)
   * - release 1.3 (run r20)
     - 31.34
     - 27.12
     - +42.8
     - +7.5
   * - pair registers, hit output, peak registers and lag value
     - 30.49 (-0.85)
     - 26.42 (-0.70)
     - +35.6
     - +8.2
   * - register-file gates shut in resets, FIFO pointers, front-end copies
     - 30.05 (-0.44)
     - 26.02 (-0.40)
     - +30.6
     - +3.7
   * - the first step with leaf clusters of 30 sinks (tree only)
     - not run
     - 26.39 (-0.03 against 26.42)
     - not run
     - not run

By unit at 1.2 GHz, the two RTL steps together took 0.31 mW from the
window fetch, 0.21 from the hit output, 0.14 from the MAC lanes and peak
tracking, 0.21 from the ungated clock tree, 0.07 from the gated tree, 0.17
from the rings (their read clocks in the reset), 0.06 from the front ends
and 0.08 from the trigger FIFOs. The clusters of 30 sinks cut the clock
buffers from 988 to 871 but saved nothing measurable, since the leaves'
switching is set by the sinks and the wires, so the setting stayed at 20.
The first step's layout overflowed global routing by one track at one
gcell above the joint of rings 5 and 6, and was measured with that check
set aside in its scratch build only. The second step's layout routed with
no overflow, and the flow's check was not changed.

Unit equivalence with 1.3 (``make equiv-release-units``, the RTL of
159a5c1 with its patch):

.. list-table::
   :header-rows: 1

   * - module
     - result
   * - ctu_front_end, ctu_trigger_fifo
     - EQUIVALENT register by register: their registers load the same
       values, and only the clock of a load that changes nothing is stopped
   * - ctu_correlator, ctu_window_fetch
     - EQUIVALENT at their outputs from reset (``RELEASE_FROM_RESET``, rst
       held 2 cycles), with the lag value and pair registers free
   * - ctu_hit_output
     - NOT-EQUIVALENT, by design: ``hit_data`` holds while ``hit_valid``
       is low, and the skid data loads only an arriving record; covered by
       the power bench's hold test and every bench's record check
   * - ctu_ring_ram, ctu_ref_ram, ctu_hit_ram
     - refused: their reset inputs are gone, since their gates no longer
       open in reset
   * - parkes_ctu
     - NOT-EQUIVALENT at the register-file clock pins only, which 1.3
       clocked during the internal resets; covered by the reset bench's
       accesses in the first cycle after each reset

The bench passed on the second step's RTL at 1.2 GHz (17 items). Coverage
and mutants on that RTL, before the power bench was added: lines 99.09%,
branches 97.45% (98.03% in 1.3), mutants 28 of 30 and 17 of 20, the four
survivors of 1.3 and one new one, ``margin_work != pre_margin`` inverted in
the front end's change compare, which only an apply that changes the
pre-trigger margin alone can show. The power bench
(tests/benches/parkes_ctu_power_tb.sv) changes one ADC setting per apply;
its result is in run r23.

The flow's own estimate (``make power-estimate``) read the 1.3 final layout
at 33.57 and 29.05 mW, 7% above sign-off, nearly all in the logic that
synthesis names without hierarchy, whose activity the timer propagates
from the registers' toggle rates. It serves to compare two measures at one
stage, not as an absolute figure.

DRC windows of release 1.3's ECO. The 29 nets that the ECO routed again
touch seven windows (11,6 12,6 13,5 13,6 14,5 14,6 15,5). The release runs
of 1.3 had checked 11,6 alone. Seeds 6, 20 and 16 drew the other six and
were run to the end on the 1.3 layout (``--only drc -j 3``, 797, 699 and
702 s): 0 markers outside the stock rules in each (39,213, 40,464 and
40,301 in them). With the release runs' draw, these runs checked 126 of
the 221 windows of the 1.3 layout.

Review. One reviewer worked the power changes from the requirements, the
plan's Power section and the interface note (design review, Review of
release 1.4). The one major finding (P1) was a gap of the text, not of the
RTL.
