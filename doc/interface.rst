.. ============================================================================
.. interface.rst : Gismondine-CR ports, registers and ordering rules
.. ============================================================================

=======================================
Gismondine-CR interface specification
=======================================

1 Ports
=======

The block has the ports below. Delays are budgets at the pin, counted from the
mean clock arrival at the port registers. Every port has a BUFx4_ASAP7_75t_R
driver and a 10 fF load at sign-off.

================  ===  =====  =========  ===========================================
port              dir  width  clock      timing
================  ===  =====  =========  ===========================================
clk_smp           in   1                 1.0334 ns (967.68 MHz)
clk_ch            in   1                 1.000 ns, asynchronous to clk_smp
ch_valid          in   1      clk_ch     input delay 0 to 400 ps
ch_chan           in   5      clk_ch     input delay 0 to 400 ps
ch_i, ch_q        in   14     clk_ch     input delay 0 to 400 ps, signed
tr_valid          out  1      clk_smp    output delay 0 to 470 ps
tr_chan           out  5      clk_smp    output delay 0 to 470 ps
tr_i, tr_q        out  16     clk_smp    output delay 0 to 470 ps, signed
tr_frame_start    out  1      clk_smp    output delay 0 to 470 ps
tr_header_mode    out  2      clk_smp    output delay 0 to 470 ps
tr_lock           out  1      clk_smp    output delay 0 to 470 ps
reg_req           in   1      none       four-phase request
reg_write         in   1      none       held data
reg_addr          in   8      none       held data
reg_wdata         in   32     none       held data
reg_rdata         out  32     none       valid while reg_ack is high
reg_ack           out  1      none       four-phase acknowledge
rst_smp_n         in   1      none       active low, asynchronous assertion
rst_ch_n          in   1      none       active low, asynchronous assertion
scan_clk          in   1                 10.0 ns, shift only
scan_en           in   1      none       0 in func, 1 in shift, 0 in capture
test_mode         in   1      none       0 in func, 1 in shift and capture
scan_in           in   8      scan_clk   input delay 2.0 ns in shift
scan_out          out  8      scan_clk   output delay 2.0 ns in shift
================  ===  =====  =========  ===========================================

2 Channelizer input
===================

A sample is transferred in each clk_ch cycle in which ch_valid is high. There is
no backpressure. A channel's samples alternate between sample a and sample b,
starting with sample a after rst_ch_n (the first sample that ch_valid marks at
the second rising clk_ch edge after the release or later). The pair is
complete when sample b arrives, and it enters the crossing buffer then.

The average input may not exceed the block's slot capacity, one pair per three
clk_smp cycles (0.645 samples per clk_ch cycle). The 64-pair buffer absorbs
bursts above that rate. A pair that finds the buffer full is dropped. It sets
the sticky overflow bit, STATUS[0], and its channel returns to search when that
channel's next pair is taken (5.5 of the block specification). Samples offered
while the port is closed (section 5) are discarded without setting the overflow
bit, but keep their place in their channel's alternation. A pair with a sample
offered while the port was closed is discarded whole.

3 Output to timing recovery
===========================

Each pair leaves as two samples in consecutive clk_smp cycles with tr_valid
high, sample a first. All fields are stable for the cycle. Samples of one
channel keep their input order. The order of different channels at the output
may differ from the input, because the slot pipeline can take the younger of
the two oldest pairs (section 6). tr_frame_start is high on sample a of the pair
that carries the first header symbol of a frame, in every state but search.
tr_header_mode is 01 for PN420, 10 for PN945 and 00 while the channel searches.
tr_lock is the channel's locked bit. It rises when a header passes in TRACK
and falls when the channel returns to search, so one failed header leaves it
high.

The latency from the ch\_ pins to the tr\_ pins is not fixed, because of the
clock crossing and the slot grid. It is at most 60 clk_smp cycles for a pair
that finds the buffer empty.

4 Register port
===============

4.1 Handshake
-------------

The port is asynchronous and uses a four-phase handshake. The master sets
reg_write, reg_addr and, for a write, reg_wdata at least 2 ns before it raises
reg_req, and holds them until reg_ack falls. The block synchronizes reg_req in
two clk_smp stages, performs the access, and raises reg_ack with reg_rdata
valid. The master then lowers reg_req, and the block lowers reg_ack two or three
cycles later. A new request may start once reg_ack is low. A write takes effect
before reg_ack rises. An access takes at most 12 clk_smp cycles from reg_req to
reg_ack, per-channel reads included.

4.2 Register map
----------------

The table gives the registers. Addresses are register numbers. Unmapped
addresses read 0. Writes to read-only or unmapped addresses are ignored and
acknowledged. Bits not listed read 0.

=========  ==========  ====  =============  ==========================================
address    name        type  reset          fields
=========  ==========  ====  =============  ==========================================
0x00       ID          RO    0x4743_5201    block identifier
0x01       DETECT      RW    8              [4:0] THR, detection threshold in sixteenths
0x02       QUANT       RW    1024           [12:0] T, quantizer threshold
0x03       LOOP        RW    0x0000_000E    [4:0] KP shift, [12:8] KI shift
0x04       STATUS      RO    0              [0] overflow, [7:4] header slots busy, [8] sweep active
0x05       LOST        RO    0              [15:0] pairs taken with the lost bit, saturating
0x06       PAIRS       RO    0              [31:0] pairs taken, wrapping
0x40-0x5F  CH_STATUS   RO    0              state of channel address[4:0], table below
0x60-0x7F  CH_FREQ     RO    0              NCO frequency F of channel address[4:0], sign-extended
=========  ==========  ====  =============  ==========================================

The overflow bit is set in the clk_ch domain and cleared only by rst_ch_n. LOST
and PAIRS are cleared by rst_smp_n. A channel's lost flag is cleared only by
rst_ch_n and by the pair that carries it, so a drop before rst_smp_n can mark
that channel's first pair after it, which LOST then counts. The register
values in DETECT, QUANT and LOOP are cleared to their reset values by
rst_smp_n.

The fields of CH_STATUS are as follows.

=======  ===========  ============================================================
bits     field        meaning
=======  ===========  ============================================================
[2:0]    state        0 SEARCH, 1 DETECTED, 2 CAPTURE, 3 SWEEP, 4 TRACK
[4:3]    mode         00 none, 01 PN420, 10 PN945
[5]      locked       the value of tr_lock for this channel
[6]      missed       the last judged header failed
[8:7]    slot         header slot owned in CAPTURE and SWEEP
[21:9]   frame_pos    symbol position in the frame of the channel's next pair
=======  ===========  ============================================================

5 Resets
========

Each reset can be applied alone, at any time and for any width. The table gives
what each port does.

==================  ====================================================  ======================================================
event               clk_ch side                                           clk_smp side
==================  ====================================================  ======================================================
rst_ch_n low        ch\_ closed, pairing cleared, overflow cleared         buffer flushed by handshake, pairs in it discarded
rst_ch_n released   ch\_ opens once the flush handshake completes          all 32 channels return to search at their next pair
rst_smp_n low       ch\_ closed until the handshake completes             reg_ack and tr_valid fall at once, access in flight lost
rst_smp_n released  as above                                              clear pass of 260 cycles, then reg\_ and buffer open
==================  ====================================================  ======================================================

The ch\_ port is open again at most 40 clk_ch cycles after rst_ch_n rises, and
at most 300 clk_smp cycles after rst_smp_n rises, provided both clocks run. A
sample offered before then is discarded but keeps its place in its channel's
a/b alternation, so a channelizer that streams through a reset of the clk_smp
domain stays paired in step. Every pair whose samples both arrive after the
port opens is delivered once, and no pair is delivered twice. Up to two pairs
that the read side had already taken into its lookahead when the reset began
may still be delivered. Each is processed before or after the return to search of all 32
channels (order free). Pairs still in the buffer are discarded.

A register access is served from the first clk_smp cycle after the clear pass
ends. A reg_req that is still high at that moment, including one raised before
or during the reset, is served as a new access and acknowledged normally. An
access whose reg_ack was already high when rst_smp_n fell sees reg_ack fall,
and the master must then lower reg_req before the next access.

Scan test leaves chain data in the block's flip-flops and macros (block
specification, section 9.2). While test_mode is 1, reg_ack, reg_rdata and the
tr\_ outputs carry chain data, and reg_ack or tr_valid may rise without a
request or a pair. Before mission traffic the block is reset as at power-up,
and the handshake and the output rules hold from the end of the clear pass that
follows. The table gives the sequence.

====  ======================================================  ==========================================
step  action                                                  ports meanwhile
====  ======================================================  ==========================================
1     test_mode and scan_en fall with scan_clk low            reg\_ and tr\_ outputs still chain data
2     rst_smp_n and rst_ch_n low together for at least four   reg_ack and tr_valid low at once
      cycles of each clock
3     both resets released                                    clear pass of 260 clk_smp cycles
4     clear pass ends                                         registers at reset values, every channel
                                                              in search, reg\_ and ch\_ open
====  ======================================================  ==========================================

6 Requests that meet
====================

The table states the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, either outcome is correct.

=============================================  ==============================================================================
case                                           outcome
=============================================  ==============================================================================
register read of a channel against its pair    the read uses the free slot cycle 1 of the state RAM and never delays a pair;
                                               the word may lag up to two pairs of that channel in flight (order free)
register write of DETECT, QUANT, LOOP          takes effect for the pairs of the next slot; pairs in flight use either value,
                                               each pair the whole old or the whole new one (order free)
fifth channel wanting a header slot            it stays DETECTED and tries again at its next frame's PN start; slots go to
                                               the channel whose PN start is processed first, lowest free slot
header capture against the bank on one macro   capture writes first; the bank reads ahead and never stalls a pair
same-channel pairs back to back                no slot is lost while no channel has more than two of any four consecutive
                                               pairs; other orders can lose slots (X X Y repeated loses one in four)
two pairs of one channel in the lookahead      taken in order; never in consecutive slots
full crossing buffer                           the arriving pair is dropped, overflow set, its channel marked lost
access in the first cycle after a reset ends   served normally (section 5)
reset in mid-transfer                          register access lost and not acknowledged; pairs in the buffer discarded;
                                               a pair of which only sample a arrived before rst_ch_n is discarded
sweep result against the frame start           applied at the first frame_pos 0 after the result is ready
=============================================  ==============================================================================

7 Throughput
============

The block sustains the nominal rate, 500 samples per 1000 clk_smp cycles, plus
33% for any channel order in which no channel has more than two of any four
consecutive pairs. Other orders can cost slots: X X Y repeated costs one slot
in four. The workload run of the testbench offers 505 samples per 1000 cycles
(1% above nominal) and reports the delivered rate as FIGURE
samples_per_kcycle, with a goal of at least 500 and no sample lost.
