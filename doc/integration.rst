.. ============================================================================
.. integration.rst : notes for the chip's top-level owner
.. ============================================================================

=================================
Gismondine-CR integration notes
=================================

1 Design
========

Gismondine-CR is the carrier-recovery and frame-sync partition of the DTMB
gateway demodulator. It takes the channelizer's 32 interleaved channels on
clk_ch and hands derotated samples with frame start, header mode and lock to
timing recovery on clk_smp. The block is delivered as one flat hard macro,
``gismondine_cr``, in ASAP7 with twelve SRAM macros inside. Its function,
ports and registers are those of the block specification and the interface
specification. These notes give what the chip's top level needs to place,
connect, time, test and power it.

Every figure below names the run that made it. These notes describe release
1.1, the revised RTL of commit 056d407 (tracking loop, pairing after
rst_smp_n, LOOP register taken once per pair) built to GDS by run 18 with the
flow of commit 982a41a. The layout has the power grid of the block
specification, section 10, a clock buffer of its own for each macro, and
spare cells. The flow's clock-tree stage splits every clock leaf net whose
estimated slew exceeds 40 ps, and it split nine leaves in run 18. The views
of run 18 stand in commit 0c99942. The whole sign-off at that commit ends in
SIGNOFF PASS with 29 checks passed, and the project's own final checks pass
all 39 steps on run 18. One ``make signoff`` from a clean checkout of
commit 5d80015 (run 20) rebuilt the same layout and views and passed both. Earlier releases, built from the frozen RTL of
commit ebf644f, are described in the release notes.

2 Hand-off views
================

``make views`` writes every view from the final database into
build/gismondine_cr/views/. Each corner's parasitics and timing view are
written in an OpenROAD session of their own with only that corner loaded,
and so is each mode's constraint file. The table lists the views.

==================  ===============================  ==========================
view                file                             kept
==================  ===============================  ==========================
layout              gismondine_cr.gds                build only
abstract            gismondine_cr.lef                committed under views/
netlist with scan   gismondine_cr.v                  build only
parasitics, SS      gismondine_cr_slow.spef          build only
parasitics, FF      gismondine_cr_fast.spef          build only
timing, SS, late    gismondine_cr_slow.lib           committed under views/
timing, SS, early   gismondine_cr_slow_early.lib     committed under views/
timing, FF, late    gismondine_cr_fast.lib           committed under views/
timing, FF, early   gismondine_cr_fast_early.lib     committed under views/
constraints         gismondine_cr_func.sdc,          committed under views/
                    gismondine_cr_shift.sdc,
                    gismondine_cr_capture.sdc
==================  ===============================  ==========================

The committed views open with a banner that names flow/handoff.tcl and
``make views`` as their source, and they are never edited by hand. Sign-off
requires them to equal the views of the build it judges, Liberty figures
within 1% or 0.5 ps. After a layout that moves them, ``make views``
followed by ``make refresh-views`` copies the new ones into views/, and they
are committed with that layout.

ASAP7 ships one set of extraction rules, so both SPEF files carry the same
values. Each is still named for its corner, so that a top-level session pairs
it with the matching timing view.

2.1 Timing views
----------------

Each timing view models mission mode (func) at one corner, SS at 0.63 V and
100 C or FF. Each corner has a late view, whose clock-to-output tables hold
the latest arrival at each output, and an early view, whose tables hold the
earliest. The two differ only in those tables. A Liberty arc carries one
delay, and OpenSTA keeps only the first of two equal arcs, so the top reads
the pair of each corner as its maximum and minimum library::

    read_liberty -corner slow -max views/gismondine_cr_slow.lib
    read_liberty -corner slow -min views/gismondine_cr_slow_early.lib
    read_liberty -corner fast -max views/gismondine_cr_fast.lib
    read_liberty -corner fast -min views/gismondine_cr_fast_early.lib

A top that reads only the late view times hold at the receiver against
arrivals that are too late, by up to 154.7 ps on reg_ack at FF and at least
28.3 ps on every output (run 18). OpenSTA's model writer gives the view its
pins and arcs, and flow/handoff.tcl then replaces every figure with the
routed block's own timing at that corner, with its extracted parasitics and
the sign-off derates (5% on cells and nets, 10% on the SRAM macros).
Constraints without a driving cell and without the sign-off load on the
inputs are used, so the top's own driver and load come on top of the model.
Each view is written in a session with only its corner loaded, because with
both corners loaded the fast view would get the slow corner's clock-to-output
delays and hide hold misses at the top. The arcs are listed in the table below.

======================  ======================  ====================================================
arc                     Liberty                 figure
======================  ======================  ====================================================
input setup and hold    scalar constraint       derated data path from the pin with no external
                                                delay, against the clock's delay from its pin to
                                                the capturing register
clock to output         table over output load  latest (late view) or earliest (early view) arrival
                                                at the port from the clock's edge at its pin, with
                                                the port net's wire, at each load of the table
output capacitance      0 fF                    the port net's wire is inside the tables
clock tree path         scalar, min and max     the writer's insertion delays scaled by 0.95 and
                                                1.05
======================  ======================  ====================================================

The model carries the block's own on-chip variation. The top therefore
applies no derate of its own to this instance (for example
``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on the
instance after its global derates), times the block's clock pins with
propagated clocks and adds its own uncertainty. Under that condition the
model reproduces sign-off's timing of the routed block.

``make compare-views`` checks exactly that. It times each of the four views
beside the routed block at its corner, reads each clock-to-output table at
the 10 fF sign-off load plus the output pin's own capacitance (which OpenSTA
adds to the load of the net at the top), and fails when any arc differs from
sign-off's timing by more than 5 ps. A late view's clock-to-output is held
to the latest arrival and an early view's to the earliest. The table gives
the largest difference per port group, model less block, for the four views
of release 1.1 (run 18). The first two columns give release 1.0's views
(run 10) as history. A negative figure is optimistic for setup at the top,
and for an early view's clock-to-output a positive one is optimistic for
hold.

==========  ================  ========  ========  ==========  ==========  ==========  ==========
ports       arc               1.0, SS   1.0, FF   1.1 late,   1.1 late,   1.1 early,  1.1 early,
                                                  SS          FF          SS          FF
==========  ================  ========  ========  ==========  ==========  ==========  ==========
ch\_        setup             -12.8 ps  -7.2 ps   0.0 ps      0.0 ps      0.0 ps      0.0 ps
ch\_        hold              -13.1 ps  -7.5 ps   0.0 ps      0.0 ps      0.0 ps      0.0 ps
reg\_       setup             -20.5 ps  -13.1 ps  0.0 ps      0.0 ps      0.0 ps      0.0 ps
rst\_       setup             -15.1 ps  -10.5 ps  0.0 ps      0.0 ps      0.0 ps      0.0 ps
tr\_        clock to output   -34.5 ps  -18.7 ps  +0.1 ps     +0.1 ps     -0.1 ps     +0.1 ps
reg\_       clock to output   -19.4 ps  -11.3 ps  -0.1 ps     -0.1 ps     -0.1 ps     -0.1 ps
scan_out    clock to output   -98.8 ps  -55.9 ps  -0.1 ps     -0.1 ps     -0.1 ps     0.0 ps
==========  ================  ========  ========  ==========  ==========  ==========  ==========

The release 1.0 figures are those of its own comparison, which read the
tables at 10 fF alone and derated the model's clock-to-output by 5%. Three
terms made them, all shown by scripts/view_terms.tcl on run 10 (the run
record gives the split). The writer timed each output at its driver and put
the port net's wire into the output pin's capacitance, which the old
comparison left out. Read with that capacitance, the wire's resistance was
still missing, up to 12.6 ps on scan_out[0] at SS. And the writer left out
the derates, which no cell derate at the top restores on a setup or hold
check.

The comparison of an early view fails when it is given the late view of the
same corner, as a top that reads one view per corner would time hold: at FF
all 166 clock-to-output arcs fail, reg_ack by +154.7 ps (run 18). The input
constraints are scalars, so they do not follow the slew of the top's driver
at the pin.

3 Outline and layers
====================

The die is 273.46 x 138.73 um (37,938 um2) and the core 269.41 x 134.46 um
(run 18, unchanged since run 10). The block's origin goes on a point of the
chip's 50 um bump lattice, so that its bumps stand over its M9 strap pairs
(section 7). Placed elsewhere, its drop figure no longer holds.

The block routes signals on M1 to M7 and its power straps on M8 and M9. The
abstract obstructs M1 to M9 over the whole core, from (0, 0.469) to
(271.478, 138.732) um (run 18), so the top routes nothing across the block
and reaches it only at its edge pins and through the bumps on its M9 straps.
The top's channel along the north edge carries 78 pins on M5 at about 3.3 um
pitch, and its channel along the west edge 96 pins on M4 at 0.576 um pitch.

4 Pin map
=========

4.1 North edge
--------------

The north edge carries the front-end partition's frozen pin order. The
channelizer input and the timing-recovery output interleave bit by bit from
west to east, and the two clock pins take a gap at the centre of the bus.
Every pin is an M5 shape of 0.024 x 0.24 um on the die's top edge at
y = 138.732 um. The table gives the order with the centre x of the first and
last pin of each group (run 18, unchanged since run 10).

=====  ======================================================  =========  =========
order  pins, west to east                                      first x    last x
=====  ======================================================  =========  =========
1      ch_valid, tr_valid                                      7.980      11.292
2      ch_chan[b], tr_chan[b] for b = 0 to 4                   14.556     43.980
3      ch_i[b], tr_i[b] for b = 0 to 12                        47.292     129.084
4      clk_smp, clk_ch                                         134.316    139.116
5      ch_i[13], tr_i[13]                                      144.348    147.660
6      ch_q[b], tr_q[b] for b = 0 to 13                        150.924    239.292
7      tr_i[14], tr_i[15], tr_q[14], tr_q[15]                  242.556    252.348
8      tr_frame_start, tr_header_mode[0], tr_header_mode[1],   255.660    265.452
       tr_lock
=====  ======================================================  =========  =========

The bus pins stand at a pitch of 3.26 to 3.31 um, which is an even share of
the edge snapped to the M5 track grid. Every north-edge port meets a
flip-flop next to its pin.

4.2 West edge
-------------

The register port runs from the top of the west edge downwards, and the test
and reset pins follow after a gap of 4 um. Every pin is an M4 shape of
0.24 x 0.024 um on the die's left edge at x = 0, at a pitch of 0.576 um. The
table gives the order with the centre y of the first and last pin of each
group (run 18, unchanged since run 10).

=====  ====================================================  =========  =========
order  pins, top to bottom                                   first y    last y
=====  ====================================================  =========  =========
1      reg_req, reg_ack, reg_write                           132.732    131.580
2      reg_addr[b] for b = 0 to 7                            131.004    126.972
3      reg_wdata[b], reg_rdata[b] for b = 0 to 31            126.396    90.108
4      scan_clk, scan_en, test_mode                          85.548     84.396
5      scan_in[c], scan_out[c] for c = 0 to 7                83.820     75.180
6      rst_smp_n, rst_ch_n                                   74.604     74.028
=====  ====================================================  =========  =========

4.3 Supply pins
---------------

VDD and VSS are pins on M9 only, in vertical straps 2 um wide. The straps
come in pairs every 6.25 um, and a pair is centred on every bump column at
x = 25 + 50 i um, its VSS strap 1.5625 um west and its VDD strap 1.5625 um
east of the column, each rounded to the 1 nm grid. The table gives the
straps by their centres (run 18, unchanged since run 10).

=====  ======  ========================================  ======================
rail   straps  centre x (um)                             y (um)
=====  ======  ========================================  ======================
VDD    43      7.813 + 6.25 k, for k = 0 to 42           2.151 to 136.629
VSS    43      4.688 + 6.25 k, for k = 0 to 42           2.151 to 136.938
=====  ======  ========================================  ======================

5 Port budgets
==============

Budgets are counted at the pin from the mean clock arrival at the port
registers, with a BUFx4_ASAP7_75t_R driver and a 10 fF load on every port.
The table gives them for each mode. A port that the mode holds by case
analysis has no timed path in that mode.

====================  =============================  =============================  =============================
ports                 func                           shift                          capture
====================  =============================  =============================  =============================
ch\_ inputs           0 to 400 ps on clk_ch          held at 0                      as func
tr\_ outputs          0 to 470 ps on clk_smp         at most 10 ns, no hold check   as func
reg_req               at most 1033.4 ps to the       as func                        as func
                      synchronizer, no hold check
reg_write,            at most 2 ns, held data,       as func                        as func
reg_addr, reg_wdata   no hold check
reg_rdata, reg_ack    at most 1033.4 ps from their   as func                        as func
                      registers, no hold check
rst_smp_n             at most 1033.4 ps, no removal  as func                        as func
                      check
rst_ch_n              at most 1000 ps, no removal    as func                        as func
                      check
scan_in               held at 0                      0 to 2 ns on scan_clk          held at 0
scan_out              at most 1000 ps, not observed  0 to 2 ns on scan_clk          as func
scan_clk              held at 0                      10 ns clock                    held at 0
scan_en               0                              1                              0
test_mode             0                              1                              1
====================  =============================  =============================  =============================

With these budgets the block's worst setup slack is +23.1 ps at SS, in func
and in capture. Its worst hold slack is +3.4 ps at FF in shift, from scan_in[0]
into chain 0, and +7.8 ps at FF in func and in capture (run 18, sign-off).

The register port is asynchronous and uses a four-phase handshake (interface
specification, section 4.1). The master sets reg_write, reg_addr and
reg_wdata at least 2 ns before it raises reg_req and holds them until reg_ack
falls, so the top needs no hold check on them either.

reg_rdata and reg_ack are checked against their one-period bounds, which
keep the data settled within one clk_smp period of the acknowledge. That
serves a master that synchronizes reg_ack in two stages. The block also
checks, in func and capture at every corner, that reg_ack rises at its pin
after every reg_rdata bit has settled at its own, with the clock's 8 ps hold
uncertainty as margin. A master may therefore take the data on the rising
acknowledge (interface specification, section 4.1).

The timing views carry setup arcs on reg_req, the held data and the resets
against clk_smp or clk_ch, with the block's clock insertion subtracted. A top
that times these ports as the block does, by set_max_delay with
-ignore_clock_latency, gets a bound about one insertion delay too generous
from the model. Such a top takes the model's max_clock_tree_path of the
pin's clock, 306.0 ps for clk_smp at SS in run 18, off each of these bounds.

6 Clocks and resets
===================

6.1 Clocks
----------

The table gives the block's clocks and their sources.

==========  ==================================  ===========
clock       source                              period
==========  ==================================  ===========
clk_smp     sample PLL, 128 x 7.56 MHz          1.0334 ns
clk_ch      channelizer, ADC clock / 4          1.000 ns
scan_clk    chip's test controller              10.0 ns
==========  ==================================  ===========

clk_smp and clk_ch enter at the north centre, and each passes its own clock
controller next to its pin, so the top's tree ends at these two pins. The
next table gives the block's own trees in func, controller included (run
18, the project's own final checks). The port registers' figure is the
largest offset of a north-edge port register's clock arrival from the mean
arrival of the domain's registers.

=========================================  =================  =================
figure                                     clk_smp            clk_ch
=========================================  =================  =================
insertion delay to the registers, SS       257.3 to 327.0 ps  166.0 to 182.1 ps
skew among the registers, SS               69.7 ps            16.1 ps
skew among the registers, FF               59.4 ps            16.4 ps
skew over every sink, macros included, SS  69.7 ps            42.4 ps
skew over every sink, macros included, FF  59.4 ps            40.0 ps
port registers' largest offset, SS         25.6 ps            4.0 ps
=========================================  =================  =================

The worst slew at a register's clock pin is 44.2 ps at TT, within the limit
of 60 ps (run 18, sign-off). Each macro's clock pin has a buffer of its own,
driven from higher up the tree than the registers' leaves. The twelve macro
clock pins on clk_smp therefore see the clock 11 to 33 ps (SS) and 9 to 28 ps
(FF) ahead of the registers' mean arrival, and the register file's write
clock sees clk_ch 33 ps (SS) and 30 ps (FF) ahead (run 18).

clk_smp and clk_ch are asynchronous. Every signal between them crosses inside
the block through synchronizers, and the top needs no exception between them
beyond the block's own. Both functional clocks must run in every mode, because
the clock controllers' own flip-flops use them in shift and capture too.

6.2 Resets
----------

Each domain has its own active-low reset, rst_smp_n for clk_smp and rst_ch_n
for clk_ch. Assertion is asynchronous, and release passes a two-stage
synchronizer in the reset's own domain. The other flip-flops take a
synchronous reset from that synchronizer, so the domain's clock must run while
its reset is low. The table gives the sequence of each domain (interface
specification, section 5).

==========  ==========================================  ==========================================
reset       while low                                   after release
==========  ==========================================  ==========================================
rst_ch_n    ch\_ port closed, pairing and the overflow  ch\_ port open again at most 40 clk_ch
            bit cleared, crossing buffer flushed by     cycles later, all 32 channels back to
            handshake                                   search at their next pair
rst_smp_n   reg_ack and tr_valid low at once, even      clear pass of 260 clk_smp cycles, then the
            with clk_smp stopped, access in flight      register port and the buffer open, the
            lost, ch\_ port closed                      ch\_ port at most 300 clk_smp cycles later
==========  ==========================================  ==========================================

Each reset may be applied alone, at any time and for any width, once the
block has been reset from power-up. At power-up the top holds rst_smp_n and
rst_ch_n low together for at least four cycles of each clock with both clocks
running, because the crossing buffer's flush handshake starts from a known
state only then. Samples offered on the ch\_ port before it opens are
discarded.

7 Power
=======

7.1 Bumps
---------

The chip's core bumps stand on a 50 um lattice with VDD and VSS alternating
like a chessboard. With the block's origin on a lattice point, its bumps
stand at x = 25 + 50 i and y = 25 + 50 j um. A pair of M9 straps is centred
on every bump column (section 4.3), so each 16 um pad spans three straps of
each rail, and the bump feeds the three of its own rail. The table gives the
map, north row first.

=========  ========  ========  ========  ========  ========
y (um)     x = 25    x = 75    x = 125   x = 175   x = 225
=========  ========  ========  ========  ========  ========
125        VDD       VSS       VDD       VSS       VDD
75         VSS       VDD       VSS       VDD       VSS
25         VDD       VSS       VDD       VSS       VDD
=========  ========  ========  ========  ========  ========

7.2 Current and drop
--------------------

Sign-off's power analysis gives 98.68 mW in func at the typical corner, 0.7 V,
with the activity of the testbench's workload run and the macros at their
assumed power (run 18, sign-off). That is 141.0 mA on each rail, 17.6 mA for
each of the eight VDD bumps and 20.1 mA for each of the seven VSS bumps on
average. The macros' power is an assumption of 3 mW for each 256x64 macro and
the register file and 5 mW for each 256x128 macro and the 64x256, since they
have no power view.

The specification allows 3% static drop per rail. The table gives the worst
static drop of each rail, with the bumps as ideal sources, each feeding its
rail's three straps under its pad at the pad's centre and 6 um above and below
(run 18, sign-off).

=====  ===============  =======  ======================================================
rail   drop             limit    worst point
=====  ===============  =======  ======================================================
VDD    1.19%, 8.3 mV    3%       the crossing buffer's register-file macro, at
                                 (145.0, 109.0) um
VSS    1.54%, 10.8 mV   3%       the clk_smp root buffer at the north edge, at
                                 (134.9, 135.5) um
=====  ===============  =======  ======================================================

The top's own drop adds to the block's.

8 Test
======

8.1 Chains
----------

The block has eight scan chains, each in one domain. The table gives their
lengths, as shifted through run 18's final netlist.

======  ========  ======  ====================  =====================
chain   domain    length  in                    out
======  ========  ======  ====================  =====================
0 to 5  clk_smp   1,074   scan_in[0] to [5]     scan_out[0] to [5]
6       clk_smp   1,069   scan_in[6]            scan_out[6]
7       clk_ch    1,129   scan_in[7]            scan_out[7]
======  ========  ======  ====================  =====================

Chain 7 holds the input capture, pairing and write-side flip-flops. The reset
synchronizers, the synchronizers' first stages and the clock controllers' own
flip-flops are in no chain. Every scan flip-flop inverts, because the kit's
scan flip-flop has only an inverted output. Chains 0 to 5 have an even
length, so their scan_out shows each bit as it was shifted in. Chains 6 and
7 have an odd length, so theirs shows each bit inverted (run 18). Every
scan_in and scan_out pin meets a buffer, and no scan_out transition exceeds
110.6 ps at SS under the 10 fF load (run 18). The netlist with scan lists
each chain in order.

8.2 Protocol
------------

scan_clk, scan_en and test_mode come from the chip's test controller. In
shift, test_mode and scan_en are high and each clock controller passes
scan_clk to its domain, at 10 ns. For capture the tester holds scan_clk low
and lowers scan_en. Each controller synchronizes the fall of scan_en into its
own domain on its free-running functional clock and then releases exactly two
functional pulses, launch and capture. Run 18's final netlist gave two pulses
on each, 1.034 ns and 1.000 ns apart. The tester holds scan_clk low while
scan_en changes, so that the clock selection does not glitch. In shift the
ch\_ inputs must be held low, and the partition that receives the tr\_ outputs
ignores them while test_mode is high.

8.3 State after test
--------------------

Shift and capture overwrite every flip-flop in the chains, and the macros are
clocked with addresses and enables from chain data, so when test_mode falls
the block's state and the macros' contents are arbitrary (block
specification, section 9.2). While test_mode is high, reg_ack, reg_rdata and
the tr\_ outputs carry chain data, and reg_ack or tr_valid may rise with no
request and no pair (interface specification, section 5).

The top therefore resets the block as at power-up before mission traffic.
After test_mode falls, with test_mode and scan_en at 0, it holds rst_smp_n
and rst_ch_n low together for at least four cycles of each clock and then
releases both. reg_ack and tr_valid stay low until the clear pass of about
260 clk_smp cycles that follows the release ends. The register master and
timing recovery ignore the block's outputs from the rise of test_mode until
then.

8.4 Return to mission mode
--------------------------

The table gives the sequence step by step (interface specification,
section 5).

====  ===========================================================  ==========================================
step  top                                                          block
====  ===========================================================  ==========================================
1     lowers test_mode and scan_en with scan_clk low, then holds   reg\_ and tr\_ outputs still chain data
      scan_clk and every scan_in low
2     with test_mode and scan_en at 0, holds rst_smp_n and         reg_ack and tr_valid low at once
      rst_ch_n low together for at least four cycles of each
      clock, both clocks running
3     releases both resets                                         clear pass of about 260 clk_smp cycles,
                                                                   reg_ack and tr_valid held low
4     uses the register port and the ch\_ port                     registers at reset values, every channel
                                                                   in search, reg\_ and ch\_ ports open
====  ===========================================================  ==========================================

Each part of the rule has its reason in the design. A flip-flop takes its
synchronous reset only on its functional clock, which reaches it in func
alone. A reset of one domain
flushes the crossing buffer by a handshake with the other, whose side still
holds chain data, so both resets must be low together. Four cycles of each
clock carry every synchronizer stage to the other side's reset value (block
specification, section 9.2). A reg_req held high across the sequence is
served once the clear pass ends.

9 Analyses
==========

The tables below are generated by the project's final checks
(``scripts/signoff_checks.sh``) on run 18's final database and parasitics,
and are included here as written.

9.1 North port row
------------------

Every ch\_ capture flip-flop and tr\_ launch flip-flop along the north edge
is timed in func and capture at SS and FF, one corner a session. The table
gives each domain's spread of clock arrival about its mean and the worst
port-budget slack. Each flip-flop's own row is in ``runs/analyses/north_ports.csv``
and the picture ``runs/analyses/north_ports.png`` shows both trees' leaves in
the north band.

.. include:: ../runs/analyses/north_ports.rst
   :start-line: 2

9.2 Lane broadcast
------------------

Every lane takes the same header sample each cycle from bank.b3_u and
bank.b3_v. The buffer tree of each bit, the lanes' places and the worst slack
are given at SS and FF.

.. include:: ../runs/analyses/lane_broadcast_slow.rst
   :start-line: 2

.. include:: ../runs/analyses/lane_broadcast_fast.rst
   :start-line: 2

9.3 Capture mode
----------------

Capture mode times every functional endpoint of both fast domains at full
frequency. The table lists each exception of the capture constraints with the
count of endpoints it covers and its written reason.

.. include:: ../runs/analyses/capture_exceptions.rst
   :start-line: 2

The capture pulses were simulated on run 18's final netlist with the cells'
functional models and without routed delays, because the flow writes no SDF.
In each of the four capture windows each controller gave exactly two
pulses, 1.034 ns apart for clk_smp and 1.000 ns for clk_ch. Minimum pulse
width is judged in every mode by sign-off's slack check, which passed on
run 18.

9.4 Power and drop
------------------

The block's power comes from sign-off's power check on the bench's sustained
workload at the typical corner, with every pin's activity from that run and
the specification's assumed macro power added.

.. include:: ../runs/analyses/power_rails.rst
   :start-line: 2

The drop maps of each rail (``runs/ir_VDD.png`` and ``runs/ir_VSS.png``) are
drawn from sign-off's ir check with the bumps as sources.

10 Known limits
===============

The table gives what stands open and what it means for the top.

========================  ==============================================  ==============================================
item                      figure (run 18)                                 effect at the top
========================  ==============================================  ==============================================
cell count                68,324 standard cells synthesized and 67,609    none, the outline of section 3 is fixed
                          cells with the macros in the final layout,
                          against about 50,000 planned, with six lanes
========================  ==============================================  ==============================================

11 Open items
=============

The repair of timing by new or resized cells routes only the changed nets,
in up to three passes, and reaches a layout that passes the whole sign-off.
Run 18's routed database held -4.4 ps of hold at FF. The repair added one
hold buffer in one pass, rerouted two nets and left +3.4 ps of hold at FF
(run 18). A late repair on the delivered layout changes its timing, so the
top needs the views written from its result.

The revised RTL synthesizes to 68,324 standard cells (68,336 with the twelve
macros) with six lanes, the fewest the block specification accepts (section
11), against about 50,000 planned. Run 18's final layout holds 67,609 cells,
the twelve macros and 1,053 spare cells among them.
