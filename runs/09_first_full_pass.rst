.. ============================================================================
.. 09_first_full_pass.rst : full build to GDS and the whole sign-off
.. ============================================================================

=============================================
Run 09: full build to GDS and whole sign-off
=============================================

The build ran from an empty build folder on seven threads: RTL of commit
7e95cba (packed register arrays and table constants, 67,855 cells), flow of
commit 926a17c. Detailed routing took 1 hour 40 minutes (peak 25.5 GB) and
ended with no violation after six iterations (17,729, 1,772, 1,146, then 8
and 0 in the tile passes). The frozen RTL of commit ebf644f differs only in
how three tables are declared and in two loops written as generate blocks;
sign-off's rtl check compared this layout's netlist with it and passed.

1 Stages
========

The table gives each stage's figures in func mode from ``flow/report_timing.tcl``
(both corners in one session, placement or extracted parasitics).

==============  ======  =========  ==========  =========  ===========================
stage           cells   setup SS   hold FF     overflow   clk_smp insertion, skew SS
==============  ======  =========  ==========  =========  ===========================
placed          64,935  +82.6 ps   -6.8 ps     n/a        ideal
clock trees     69,725  +52.6 ps   +13.4 ps    n/a        334.2 ps, 43.3 ps
global route    n/a     +18.5 ps   +15.0 ps    0          n/a (flow constraints)
final           70,211  +53.9 ps   -0.7 ps     0          324.6 ps, 60.3 ps
==============  ======  =========  ==========  =========  ===========================

Utilization is 54.7% at the end (cells 9,602 um2 and macros 10,217 um2 in a
core of 269.41 x 134.46 um; die 273.46 x 138.73 um, 37,937 um2). SLVT cells
are 4.7% of 70,199 (``scripts/targets.tcl``).

2 Sign-off
==========

``signoff run signoff/gismondine_cr.toml --out build/signoff/full -j 12
--record`` ran whole on the final database in 42 minutes.

.. code-block:: text

   FAIL  slack        60 of 63 items passed
         fail hold/func/FF: -0.000716 ns, pipeline.autocorrelator.history.merged[56]
              to pipeline.autocorrelator.history.g_macro[4].memory.macro/wd_in[56];
              1 of 18314 endpoints miss (the same path in shift and capture)
   FAIL  clocks       18 of 21 items passed
         fail slew/func/TT: 92.121 ps (at most 60), ...history.merged[19]/CLK; 67 of 8596 pins over
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
              scan_in[7], scan_out[3], scan_out[4], scan_out[5]
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.3327 % (at most 3), 65.3 mV at buffer.storage.macro (144.958, 108.96)
         fail drop/VSS: 7.6387 % (at most 3), 53.5 mV at ...history.g_macro[0].memory.macro (10.412, 22.944)
   FAIL  gatesim      21 of 22 items passed
         fail final/test=clock_controllers: BENCH FAIL: reg_ack rose while reg_req was low
   SIGNOFF FAIL gismondine_cr (not signed off): 23 passed; failed: gatesim, ir, slack, clocks, electrical

Passed: lock, design, bench, coverage (99.87% lines, 99.39% branches),
mutants, size, structure, crossings, equiv, rtl (7 of 7), placement, macros,
grid, routing, drc, lvs, power (98.4 mW), corners, parasitics, sdc,
constrained, exceptions (28 exceptions over 552 endpoints) and goals
(505.2 samples per 1000 cycles). The DRC deck ran on 79 of the die's 392
windows, as sign-off draws them.

Worst paths per mode and corner, from sign-off's reports:

=========  ======  =========  =========================================================================
mode       corner  slack      path
=========  ======  =========  =========================================================================
func       SS      +53.9 ps   setup, pipeline.scheduler.slot_phase[1] to pipeline.loop.sin_magnitude[3]
func       SS      +31.4 ps   hold, bank.w0_q_carry[5] to bank.g_lane[0].u_lane.v_r[7]
func       FF      -0.7 ps    hold, history.merged[56] to history.g_macro[4] wd_in[56]
shift      SS      +551.9 ps  setup, smp_clock_controller.launch_window to its capture gate
shift      FF      -0.7 ps    hold, the same macro path as in func
capture    SS      +53.9 ps   setup, as in func
capture    FF      -0.7 ps    hold, as in func
=========  ======  =========  =========================================================================

3 Causes
========

* Hold: the macro's write-data pin needs 50 ps of hold against a clock pin
  that arrives 59 ps after the launching register's. The path's last buffer is LVT.
* Clock-pin slew: the eight history macros' and the register file's clock
  pins were hung on the nearest register leaf nets (``flow/post_cts.tcl``),
  which then drive up to 82 fF; the registers on those leaves see 92 ps at
  TT.
* Port buffers: scan stitching connects four chain ends straight to their
  ports; the flow's port buffering ran before the chains existed.
* IR drop: the worst points lie at the register file and at the south-west
  history macro, each fed through its M4 pins from M5 and M6 straps; the
  flow's own analysis, fed over the top straps, read 10.8% too.
* gatesim: the clock_controllers run shifts the chains (scan_en high) and
  then checks the register port; on the scanned netlist the shift loads the
  port's flip-flops with chain data, which the RTL, without scan, never
  does. The synthesized netlist passes all eleven runs.

4 ECO
=====

``flow/eco.tcl`` (before the finishing stage) timed the routed database and
tried a hold repair; it changed cells, and the following detailed routing
began again over the whole block (750,909 violations at 30% of its first
pass, 29 GB) and was stopped. The stage now only reports unless ECO_REPAIR is
1. ``flow/eco_hold_vt.tcl`` then ran after the finishing stage on the final
database, timing func mode at FF alone with the final SPEF (it reproduced
sign-off's -0.716 ps), and swapped the path's last LVT buffer (place7395,
BUFx3) for its RVT twin, with no wire changed; the GDS was written again.

.. code-block:: text

   signoff run signoff/gismondine_cr.toml --only slack,clocks,electrical,equiv,routing,drc,lvs
   PASS  slack        63 of 63 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed

Worst hold after the ECO is +4.3 ps in func and capture (the same macro
path) and +2.0 ps in shift (scan_in[0] to pipeline.loop.frequency_plus[7]),
at FF; setup is unchanged at +53.9 ps.

5 Own checks
============

``scripts/signoff_checks.sh`` on the final database (before the ECO): 13 of
13 passed.

========================  ====================================================================
check                     result
========================  ====================================================================
targets                   SLVT 4.7%, utilization 54.7%
clock targets, func       clk_smp 264.3 to 324.6 ps, skew 60.3 ps (SS), 164.7 to 213.2 ps,
                          skew 48.4 ps (FF); clk_ch 182.0 ps, skew 18.4 ps (SS)
clock targets, capture    clk_smp 269.0 to 324.6 ps, skew 55.5 ps (SS); clk_ch 183.6 ps (SS)
clock fault               RVT BUFx2 root: 407.1 ps, FAIL as it must
capture endpoints         no unconstrained endpoint; 18 exception commands
four-state                400 samples, no unknown control output
capture pulses            two per controller, 1.034 and 1.000 ns apart
scan shift                eight chains, 1,063 to 1,097 flops, all 8,562 scan flops
crossing skew             600 resets, no stale entry
views                     GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDC per mode
========================  ====================================================================
