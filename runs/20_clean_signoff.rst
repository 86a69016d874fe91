.. ============================================================================
.. 20_clean_signoff.rst : release 1.1 signed off by one clean build
.. ============================================================================

==============================================
Run 20: clean make signoff of release 1.1
==============================================

Release 1.1 had been signed off on run 18's build by a second ``signoff
run`` after its views were committed, and the clean build of run 19 had
been made at a commit that still held run 17's views. No single clean
``make signoff`` had passed at one commit.

20 Clean make signoff
=====================

Run 20 is ``make signoff`` from a clean checkout of commit 5d80015 with an
empty build folder at the Makefile's eight threads. That commit holds the
flow and RTL of release 1.1 (commits 982a41a and 056d407), run 18's views
and a pending list with the cell count alone; it differs from commit
0c99942 only in documents. The table gives the time at which each stage
finished (UTC, night of 22 to 23 December 2026, from the files' dates). An ECO trial (section 21) ran beside it
at four threads from 23:36 to 23:46, and the trial's timing sign-off at
four jobs until about 00:06, through the clock-tree stage and global
route.

==================================  ========
stage                               finished
==================================  ========
start                               23:25
synthesis                           23:30
floorplan, grid and scan            23:31
global placement                    23:37
placement                           23:40
clock trees                         23:47
global route                        23:57
detailed route (63 min 41 s)        01:06
eco                                 01:16
GDS                                 01:23
views                               01:32
sign-off verdict                    02:00
own final checks                    02:54
==================================  ========

The eco stage repaired hold at FF as in run 18, with one buffer and two
rerouted nets:

::

    eco fast before: setup WNS 360.9 ps, hold WNS -4.4 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0961] eco: pass 1, 1 cells added, 0 resized or moved, 2 nets to reroute, 0 to restore
    [INFO FLW-0962] eco: pass 1, 2 nets rerouted in 197 s, 0 routing violations, 0 antenna violations
    eco fast after pass 1: setup WNS 360.9 ps, hold WNS 3.4 ps, 0 slew and 0 capacitance violations

The synthesized netlist, the final netlist and the final DEF equal run
18's byte for byte (cmp). The two GDS files have equal length and differ
only in the date fields of the library header and of 200 structure
headers. The LEF, the four Liberty views and the three SDC views equal
those committed under views/ byte for byte, so sign-off's rebuilt check
passed. Sign-off ended as follows:

::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        63 of 63 items passed, 245 s
    PASS  clocks       21 of 21 items passed, 911 s
    PASS  drc          3 of 3 items passed, 1474 s
    SIGNOFF PASS gismondine_cr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own final checks then passed all 39 steps (``39 passed, 0
failed``), fault cases included, and make stopped with no error after 3 h
29 min.

Every figure that sign-off recorded equals run 18's, so runs/signoff.csv
did not change. The table gives the main ones.

=============================  ======================  ======================
figure                         run 18                  run 20
=============================  ======================  ======================
setup at SS                    +23.1 ps                +23.1 ps
hold at FF                     +3.4 ps (shift)         +3.4 ps (shift)
clock-pin slew at TT           44.2 ps                 44.2 ps
cells in the final layout      67,609                  67,609
power, workload at TT          98.7 mW                 98.7 mW
drop, VDD and VSS              1.19% and 1.54%         1.19% and 1.54%
sign-off                       PASS, second run        PASS, clean build
=============================  ======================  ======================

Excerpts are in runs/20/signoff.txt, runs/20/own_checks.txt and
runs/20/flow.txt, and the trial of section 21 in
runs/20/hold_margin_trial.txt.

21 Hold margin trial on run 18's routed database
================================================

Hold at FF keeps only +3.4 ps, on the shift path from scan_in[0] to
pipeline.loop.frequency_plus[8]. Flat timing of the chip's top level can
read hold inside a block a few picoseconds worse than the block alone, so
the eco stage was run on a copy of run 18's build with a hold margin of
6 ps (``make eco final ECO_HOLD_MARGIN=6``, four threads). The
threshold-voltage step swapped one cell without moving the worst hold, and
repair found one endpoint under the margin, the shift endpoint at -4.4 ps,
which one buffer mended:

::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0962] eco: pass 1, 2 nets rerouted in 198 s, 0 routing violations, 0 antenna violations
    eco fast after pass 1: setup WNS 360.9 ps, hold WNS 6.3 ps, 0 slew and 0 capacitance violations

``signoff run --only timing`` on the trial's final database (eight checks,
SIGNOFF PARTIAL) read hold at FF of +6.3 ps in shift and +7.8 ps in func
and capture, and setup at SS unchanged at +23.1 ps. The drc, lvs, routing
and other checks were not run on the trial, and its views were not
written. The margin was not adopted in release 1.1, since a change of the
flow needs its own clean build and sign-off; it is an open item for the
next release.
