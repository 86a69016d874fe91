.. ============================================================================
.. release_notes.rst : releases of gismondine_cr
.. ============================================================================

==============================
Gismondine-CR release notes
==============================

1 Release 1.1
=============

Release 1.1 is the revised RTL of commit 056d407 built with the flow of
commit 982a41a at the Makefile's eight threads (runs 18 and 20), with its
views in commit 0c99942. The revision mends three faults of function: the
tracking loop now pulls in to the carrier rather than to a multiple of the frame
rate (block specification, section 5.7), pairs keep their place after
rst_smp_n alone, and LOOP is taken once per pair. The register port also
gains a data check that reg_ack rises after reg_rdata has settled, and the
clock targets are measured over every sink, macro clock pins included.

Run 18 built the placement from an empty build folder and then every stage
from the clock trees on with the flow of commit 982a41a. Its final layout
has 67,609 cells with 1,053 spares, +23.1 ps of setup at SS and +3.4 ps of
hold at FF, after the ECO stage added one hold buffer. The whole
``signoff run --record`` at commit 0c99942 on that build ends in SIGNOFF
PASS with 29 checks passed and five not applicable, and the project's own
checks pass all 39 steps. Its first sign-off, at commit 982a41a, had failed
rebuilt (the committed views were run 17's) and clocks, on the pending row
of the met clock-slew item alone. The clean ``make signoff`` of commit
982a41a (run 19) reproduced run 18's stage figures and views byte for byte
and its sign-off then failed on the same two checks (SIGNOFF FAIL, 27
passed).

One ``make signoff`` from a clean checkout of commit 5d80015, which holds
run 18's views and differs from commit 0c99942 only in documents (run 20),
then built every stage with an empty build folder, wrote views equal to the
committed ones and ended in SIGNOFF PASS with 29 checks passed and five not
applicable; the project's own checks passed all 39 steps. Its netlists and
final DEF equal run 18's byte for byte.

The table lists what the release changes against release 1.0.2 and the
failed build of the revised RTL (run 17).

==========================  ==================  ==================  ==================
item                        release 1.0.2       run 17              release 1.1
==========================  ==================  ==================  ==================
RTL                         ebf644f, frozen     056d407             056d407
clock-pin slew at TT        52.5 ps             65.2 ps on 11 pins  44.2 ps
setup at SS                 +37.1 ps            +0.8 ps             +23.1 ps
hold at FF                  +4.9 ps             +8.0 ps             +3.4 ps
spare cells                 none                1,053               1,053
worst scan_out transition   404 ps at SS        not read            110.6 ps at SS
own final checks            34 steps            39 steps            39 steps
sign-off                    SIGNOFF PASS        SIGNOFF FAIL        SIGNOFF PASS
==========================  ==================  ==================  ==================

The clock-tree stage splits each leaf net whose estimated sink slew at SS
exceeds 40 ps into two, with a second buffer of the same cell in parallel
(nine leaves in run 18). Every view changes with the new layout. The pins,
outline and constraints are those of release 1.0.2, and reg_ack gains the
data check in the func and capture constraints (integration notes,
section 5).

The scan chains change length (1,074 flops in chains 0 to 5, 1,069 and
1,129 in chains 6 and 7, run 18), so chains 0 to 5 no longer invert from
scan_in to scan_out, and test patterns of release 1.0.2 do not apply
(integration notes, section 8.1). The abstract's obstruction now starts at
y = 0.469 um in place of 0.373 um.

2 Release 1.0.2
===============

Release 1.0.2 is ``make signoff`` run from a clean checkout of commit
cc0769a with an empty build folder, at the Makefile's eight threads, on a
newly set up machine (run 13). The RTL, floorplan, power grid and clock
trees are those of releases 1.0 and 1.0.1, and every stage's figures equal
run 10's: 65,146 cells placed with +82.9 ps of setup and -10.2 ps of hold
before the tree, 66,727 cells in the final layout with +37.1 ps of setup at
SS and +4.9 ps of hold at FF.

Sign-off ends in SIGNOFF PASS with 29 checks passed and five not applicable
(frozen, antenna, levels, faults, and record, which wrote its 14 figures to
``runs/signoff.csv`` unchanged). The project's own checks pass all 34
steps, the late and early views of both corners within 0.4 ps of sign-off's
timing among them, so ``make signoff`` exits 0. The whole run took 2 h 57
min on a machine that was also running the ECO demonstration (run record
of run 13).

The table lists what the release adds to 1.0.1.

==========================  ==============================  ==============================
item                        release 1.0.1                   release 1.0.2
==========================  ==============================  ==============================
timing views                one view per corner, with the   a late and an early view per
                            latest clock-to-output; hold    corner, for read_liberty -max
                            at the top up to 215 ps         and -min; all four within
                            optimistic                      0.4 ps of sign-off's timing
ECO repair by new cells,    one pass; one endpoint kept     two passes; every endpoint
planted 8 ps hold margin    +4.95 ps                        +8.0 ps or more; SIGNOFF PASS
own final checks            31 steps                        34 steps (early views and
                                                            their fault case)
==========================  ==============================  ==============================

The views that a top reads change: each corner now has
gismondine_cr_<corner>.lib for setup and gismondine_cr_<corner>_early.lib
for hold (integration notes, section 2.1). The late views equal those of
1.0.1 apart from their banner line; pins, outline and constraints are
unchanged. Commit cc0769a also gives three flow messages, whose IDs other
messages shared, IDs of their own.

3 Release 1.0.1
===============

Release 1.0.1 is ``make signoff`` run from a clean checkout of commit
9185472 with an empty build folder, at the Makefile's eight threads (run
11). It builds the frozen RTL (commit ebf644f) through every stage, writes
the hand-off views, runs the whole ``signoff run --record`` and then the
project's own final checks. The RTL, floorplan, power grid and clock trees
are those of release 1.0, and every stage's figures equal run 10's: 65,146
cells placed with +82.9 ps of setup and -10.2 ps of hold before the tree,
66,727 cells in the final layout with +37.1 ps of setup at SS and +4.9 ps
of hold at FF.

Sign-off ends in SIGNOFF PASS with 29 checks passed and five not applicable (frozen, antenna, levels, faults, and record, which wrote its 14 figures to ``runs/signoff.csv`` unchanged). The project's own checks pass
all 31 steps, so ``make signoff`` exits 0. The whole run took 4 h 43 min.

The table lists what the release closed.

==========================  ==============================  ==============================
item                        release 1.0                     release 1.0.1
==========================  ==============================  ==============================
timing views against        up to 98.8 ps short at SS,      within 0.4 ps at SS and 0.2 ps
sign-off's timing           55.9 ps at FF; comparison       at FF, 350 arcs each; passes
                            fails
ECO repair by new cells     stopped in detailed routing     14 nets rerouted in 9 minutes
                            at 20.4 GB                      at 6.7 GB, no other net moved,
                                                            drc, lvs, routing and timing
                                                            pass
mutant survivors            6, 16, 29, 95, 96 unanswered    96 caught; 16, 29, 95 proved
                                                            to change no port; 6 legal
mutants caught              27 of 30, 18 of 20              27 of 30, 19 of 20
==========================  ==============================  ==============================

The timing views now take every figure from the routed block's own timing
with the sign-off derates, each output timed at every load of its table with
its port wire, and the top applies no derate to the instance (integration
notes, section 2.1). Views built from release 1.0.1 replace those of 1.0 at
the top; the pins, outline and constraints are unchanged.

Two later commits change what ``make signoff`` runs. Commit
b5af0e5 adds the sweep race to the bench's acq420 run, and the mutant
figures above come from sign-off's function checks at commit c023726 on the
same netlists. Commit a765572 rewrites the ECO stage's repair by new cells,
which the release build does not enter (no repair is needed with the margin
at 0), so the stage's database stays byte-identical to run 10's.

4 Release 1.0
=============

Release 1.0 is the frozen RTL (commit ebf644f) built to GDS by ``make`` from
an empty build folder with the flow of commit 1879f96 (run 10), with its
hand-off views and integration notes, and its whole sign-off was recorded in
``runs/signoff.csv``.

The whole sign-off of run 10 ends in SIGNOFF PASS: 29 checks pass and five
have nothing to judge (frozen, antenna, levels, faults and record). Setup
slack is +37.1 ps at SS and hold slack +4.9 ps at FF in every mode, the
static drop 1.39% on VDD and 1.49% on VSS, and the clock-pin slew 52.5 ps at
TT. The release bars of ``signoff run --release`` pass
as well (30 checks, its figures equal to the record). The project's own final
checks pass 29 of 31 steps. The comparison of the Liberty views with the
routed block fails at both corners, so ``make signoff`` exits non-zero on
release 1.0. Its release check, a clean checkout of commit c95a8a9 and
``make signoff`` at eight threads, took 3 h 57 min, with every stage's
figures equal to run 10's and sign-off passing 30 checks with 4 not
applicable, the record check then comparing with ``runs/signoff.csv``.
Release 1.0.1 closed the comparison.

4.1 Closed in release 1.0
-------------------------

The table lists what run 10 closed against the first full layout (run 09).

=================================  ======================  ======================
item                               run 09                  run 10
=================================  ======================  ======================
static IR drop, VDD and VSS        9.33%, 7.64%            1.39%, 1.49%
clock-pin slew at TT               92.1 ps on 67 pins      52.5 ps, none over
hold, FF                           -0.7 ps before the ECO  +4.9 ps, no ECO needed
hold buffers                       4,853                   1,133
scan ports behind a buffer         4 missing               all 16
gate-level clock_controllers run   failed                  passes
layout from the frozen RTL         no                      yes
=================================  ======================  ======================

5 Open
======

Each open item stands in ``signoff/pending`` with its figure.

=============  ==========================================================
key            figure
=============  ==========================================================
cell_count     68,324 standard cells synthesized from the revised RTL
               against about 50,000 planned, with the fewest lanes the
               specification accepts
=============  ==========================================================

Release 1.0.2's layout leaves scan_out[0] with a 404 ps transition at SS
under the 10 fF load, which release 1.1 brings to 110.6 ps or less on every
scan_out (run 18).

Mutant 6 of sign-off's draw stays uncaught, since the interface
specification allows both its reopening times. The timing model has one
clock-to-output delay per output edge, so each corner has a late and an
early view (integration notes, section 2.1).

6 Hand-off
==========

``views/`` holds the abstract LEF, the Liberty timing model at SS and at FF
and the constraints of each mode, written by ``make views`` and compared by
sign-off with a fresh build. The GDS, the netlist and the SPEF of each corner
come from the same target under ``build/gismondine_cr/views/``. The
integration notes give the pin map, port budgets, clocks, resets, test
protocol, supplies and bumps, outline and known limits.

7 Rebuilding every result
=========================

All results are rebuilt from the committed files. ``make signoff`` runs every
stage into ``build/gismondine_cr/``, writes the views, runs ``signoff run
--record`` on the final database, which renews ``runs/signoff.csv``, and then
the project's own checks (``scripts/signoff_checks.sh``). ``make pictures``
draws the layout, unit, congestion and drop pictures under ``runs/``,
``make proofs`` runs the mutant proofs and ``make test`` is what CI runs. On
the Makefile's eight threads run 11 took 4 h 43 min in all: the flow to the final layout and views 3 h 12 min (detailed routing 1 h 57 min), the sign-off 38 min and the own checks 53 min, on a machine shared with other runs.
Detailed routing peaked at 27.4 GB.
