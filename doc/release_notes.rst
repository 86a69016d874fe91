.. ============================================================================
.. release_notes.rst : release 1.0 of gismondine_cr
.. ============================================================================

==============================
Gismondine-CR release notes
==============================

1 Release 1.0
=============

Release 1.0 is the frozen RTL (commit ebf644f) built to GDS by ``make`` from
an empty build folder with the flow of commit 1879f96 (run 10), with its
hand-off views and integration notes. The README's figures come from that
run and its whole sign-off, recorded in ``runs/signoff.csv``.

The whole sign-off of run 10 ends in SIGNOFF PASS: 29 checks pass and five
have nothing to judge (frozen, antenna, levels, faults and record). Setup
slack is +37.1 ps at SS and hold slack +4.9 ps at FF in every mode, the
static drop 1.39% on VDD and 1.49% on VSS, and the clock-pin slew 52.5 ps at
TT. The release bars of ``signoff run --release`` pass
as well (30 checks, its figures equal to the record). The project's own final
checks pass 29 of 31 steps; the comparison of the Liberty views with the
routed block fails at both corners and stays open below.

2 Closed in this release
========================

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

3 Open
======

Each open item stands in ``signoff/pending`` with its figure.

============  ==========================================================
key           figure
============  ==========================================================
views_model   Liberty clock-to-output arcs up to 94.1 ps short of the
              routed block at SS (scan_out[0]), input arcs without OCV
              derate (up to 20.5 ps optimistic); the project's comparison
              fails in ``make signoff``
eco_reroute   repair by new cells not completed: detailed routing of
              14 changed nets reached 20.4 GB and was stopped
cell_count    68,166 cells synthesized against about 50,000 planned, with
              the fewest lanes the specification accepts
============  ==========================================================

Five mutants of sign-off's draw survive (6, 16, 29, 95 and 96) while both of
its bars are met; no better test has been written for them yet.

4 Hand-off
==========

``views/`` holds the abstract LEF, the Liberty timing model at SS and at FF
and the constraints of each mode, written by ``make views`` and compared by
sign-off with a fresh build. The GDS, the netlist and the SPEF of each corner
come from the same target under ``build/gismondine_cr/views/``. The
integration notes give the pin map, port budgets, clocks, resets, test
protocol, supplies and bumps, outline and known limits.

5 Rebuilding every result
=========================

All results are rebuilt from the committed files. ``make signoff`` runs every
stage into ``build/gismondine_cr/``, writes the views, runs ``signoff run``
on the final database and then the project's own checks
(``scripts/signoff_checks.sh``). ``make pictures`` draws the layout, unit,
congestion and drop pictures under ``runs/``. ``make test`` is what CI runs.
On ten threads the build takes about three hours, half of it in detailed
routing (27.8 GB at its peak), and the sign-off about 35 minutes.
