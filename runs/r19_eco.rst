Run r19: the fix of G3 as a metal-only ECO on the base
======================================================

The patch eco/g3_apply_reset.patch changes three registers of
``u_control.u_regfile`` (plan, Apply and hresetn). ``make eco-synth``
synthesized the patched copy of the RTL with the base's script and settings
(45,318 cells, against 45,137 for the base). ``make eco-patch`` compared the
base's routed netlist with it on 8,192 random patterns: 3 of 12,751
registers changed, their cones were cut at 11 nets proved equal to nets of
the base (exhaustively, or by BDD over 21 inputs), and the 4 residual gates
of the new netlist mapped onto the spare kinds as 11 gates. Each patched
next state was then proved equal to the new netlist's::

    eco patch: 12751 registers compared on 8192 random patterns, 3 changed
    eco patch: 11 cut nets, 4 residual gates of the new netlist
    eco patch: the cone cut maps to 11 gates
    Gates by kind: aoi21 2, inv 2, nand2 4, nor2 2, oai21 1
      u_control.u_regfile.adc_reload           equal, BDD over 23 inputs, 261 nodes
      u_control.u_regfile.core_reload          equal, BDD over 23 inputs, 220 nodes
      u_control.u_regfile.reset_cycles[0]      equal, exhaustive over 5 inputs

``make eco-spares`` bound each gate to the nearest free spare of its kind,
0.6 to 7.2 um from the place it aimed at, in groups control48, control49,
control50, grid14 and sync62, moved the three D pins, and routed the 29
touched nets again on the routed base: 0 router markers, no spare buffer
needed for hold, and 0 of 312,075 cells added, removed, moved or resized.
The worst paths through the nets that the patch joins stayed far from the
limits (hold at FF 53.4 ps, against 27.5 ps before, and setup at SS
1,516 ps, all in hclk). ``make eco-report`` wrote runs/r19_eco_report.txt:
the spares used with their places and distances, the nets routed again, the
808 spares left by kind and region, and the mask change list, ten layers
from M2 to M6 and V1 to V5, all metal or via::

    ECO REPORT PASS: metal and via layers only, no cell added, removed or moved

``make eco-report-check`` moves one flop of the ECO's GDS by one site in a
scratch copy, and the report then fails with the front-end layers listed,
as it must.

Sign-off of the ECO at 1.2 GHz (``--only frozen,equiv,rtl,slack,structure,lock,design``)
first failed two checks. ``frozen`` failed because we had listed M1 to M7
as the layers to hold, where the section lists the layers that must stay as
in the start; it now holds V6 to M9, which the patch did not touch. ``equiv``
ended in ERROR with 29 registers of the reference update's multipliers
undecided, because the full synthesis of the patched RTL builds those
multipliers differently from the base's netlist::

    ERROR equiv        5 of 6 items passed, 818 s
            error registers: 29 of 12771 registers' next states are undecided: u_engine.u_reference.g_update[0].u_update.high_product[10], ...

``files.synth`` is therefore the base's synthesized netlist with the same
patch, which ``make eco-synth-patched`` derives by the same script from
the base's and the new synthesis (the same 11 gates on the same nets) and
writes by scripts/apply_patch.py. ``rtl`` judges the ECO's netlist against
the patched RTL directly and passed (7 of 7 items), as did ``slack``.

The extraction gap on the ECO layout (``make extraction-gap`` against the
SPEF of that sign-off run) is 6.72 ps at FF over all hold endpoints, and
4.26 ps among the endpoints within 20 ps of zero
(``u_control.u_regfile.core_applied_hold[211]``, 23.99 ps on the flow's
extraction against 19.74 ps), where release 1.2 measured 1.53 ps on attempt
b. The spare-cell ECO therefore gives a spare buffer to any moved pin under
5 ps of hold at either corner, in place of the 2 ps margin; none of this
patch's pins came near it (53 ps at FF). The base's own ECO stage keeps its
2 ps, since raising it would rebuild the base. The worst hold slack at
sign-off is 7.5 ps at FF on both the base and the ECO layout.
