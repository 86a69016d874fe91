.. ============================================================================
.. 17_revision.rst : builds of the revised RTL
.. ============================================================================

=====================================
Runs 16 and 17: the revised RTL
=====================================

Run 16 built the revised RTL (commit 056d407) with the flow of commit
278ecc4. Detailed routing ended at -0.02 ps of setup at SS on
pipeline.acquisition.turns[21], whose launch flop stood 65 ps later on the
clock than its capture flop, and the eco stage stopped on a NULL instance
(findInst on a name with a dot and a dollar). Commit d0274b3 takes each
instance from its timing object; on run 16's routed database the stage then
swapped 14 cells and reached +60.5 ps. On that database the clk_smp skew
over every sink, macro clock pins included, was 70.3 ps at SS and 58.8 ps
at FF (clk_ch 42.3 ps at SS), and no macro pin was an extreme.

Run 17 is ``make signoff`` from a clean checkout of commit 00fd7a2 with an
empty build folder, at the Makefile's eight threads, in 1 h 48 min. It
ends in SIGNOFF FAIL with 27 checks passed. The table gives the two
failures.

==========  ==============================================================
check       result
==========  ==============================================================
rebuilt     the committed views were run 15's; run 17's are committed with
            this record, so the check compares equal views at this commit
clocks      clock-pin slew at TT 65.2 ps against 60 ps on 11 of 8,676 pins,
            all on the leaf net clknet_leaf_1 of lane 3's gated clock
            (BUFx16f, 30 sinks)
==========  ==============================================================

Setup at SS is +0.8 ps and hold at FF +8.0 ps (sign-off). The project's own
final checks passed all 39 steps, the clock targets over every sink among
them. The final layout has 67,577 cells, 68,336 synthesized. The reports
are excerpted in runs/17/signoff.txt and runs/17/own_checks.txt.

The clock-pin slew miss is open. A trial that rebuilt the clock trees with a
cluster diameter of 45 um in place of 60 um, seeded with run 17's placed
database, was stopped before its clock-tree stage finished, so it gave no
figure.
