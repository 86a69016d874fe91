.. ============================================================================
.. 00_first_synthesis.rst : first synthesis and placement, eight lanes
.. ============================================================================

==================================================
Run 00: first synthesis and placement, eight lanes
==================================================

The first synthesis of the whole RTL, as it stood while its units were still
being finished, used eight lanes, the plan's figure, with ``-noabc``, an empty
adder map and LVT, RVT and SLVT cells (``flow/config.mk``).

====================================  ==============================
figure                                value
====================================  ==============================
cells, flat                           73,653
flip-flops                            8,612
SLVT share                            10.7%
area incl. 10,216 um2 of macros       19,388 um2
core at 52%                           274.48 x 136.89 um
placed setup WNS, func, SS, ideal     +9.1 ps
placed hold WNS, func, SS, ideal      +19.7 ps
====================================  ==============================

The worst setup path ran from the slot phase counter to the derotator's
partial products (``pipeline.scheduler.slot_phase[0]`` to
``pipeline.loop.part_q_cos_low[19]``, arrival 962.8 ps against 971.9 ps).

Decision. A hierarchical synthesis of the same RTL put 36,849 cells in the
correlator bank (4,057 per lane), so the design was 47% over the planned
50,000. LANES went to 6, the smallest count the specification accepts; the
sweep's result does not depend on it. Nothing else was cut.

Also found: four clock-controller cells sat in rows of the other orientation
and missed the grid, and scan_clk reached both clock selects unbuffered with
388 ps of slew against a 320 ps limit. Both were fixed in the flow for run 04.
In func mode the controllers' ICG had its test enable held at 1, which leaves
every register untimed in OpenSTA; the controllers were changed to bypass the
ICG in func mode.
