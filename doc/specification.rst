.. ============================================================================
.. specification.rst : Gismondine-CR block specification
.. ============================================================================

==================================
Gismondine-CR block specification
==================================

1 Design
========

Gismondine-CR is the carrier-recovery and frame-sync partition of a 32-channel
DTMB gateway demodulator. It receives the channelizer's 32 interleaved channels
at two samples per symbol, finds the frame headers of each channel (PN420 and
PN945), estimates and removes each channel's carrier offset, and passes
derotated samples with frame start, header mode and lock to the timing-recovery
partition. The block is one flat level, ``gismondine_cr``, in ASAP7 with twelve
SRAM macros, clocked at 967.68 MHz.

Acquisition follows "A new carrier recovery method suitable for the DTMB
system" (Telecommunication Engineering, 2011), section 3.2: a coarse offset from
the cyclic extension of the header, a sweep of the residual in steps of
1/(Np·Ts) against the local PN sequence, and a loop that then tracks phase on
the known PN chips of every header. The sweep-then-loop structure is the one of
"Research on QAM-based carrier recovery method" (Modern Electronics Technique,
2014), sections 2 and 3.

Every function below is defined bit-exactly. The reference model
(``model/gismondine_model.py``) implements sections 5 and 6 and is the
testbench's reference.

2 Rates and main sizes
======================

The symbol rate is 7.56 MHz and clk_smp runs at 128 times that, so one symbol
lasts 128 cycles. Thirty-two channels at two samples per symbol give
483.84 Msample/s, which is one sample every 2 cycles and one pair (one symbol
of one channel) every 4 cycles. The table gives the derived figures used
throughout.

=====================================  =====================  =========================
quantity                               value                  derivation
=====================================  =====================  =========================
clk_smp period                         1.0334 ns              1 / (128 x 7.56 MHz)
nominal pair interval                  4.0 cycles             32 x 2 samples per 128 cycles, 2 per pair
slot length                            3 cycles               one pair per slot
slot capacity                          1.33 x nominal         4 / 3
pairs at 1% above nominal              1 per 3.96 cycles      slots 75.8% busy
symbol period Ts                       132.28 ns              1 / 7.56 MHz
PN945 step, 1/(511·Ts)                 14.79 kHz              43 steps cover +/-311 kHz
PN420 step, 1/(255·Ts)                 29.65 kHz              23 steps cover +/-326 kHz
frame length, PN945                    4725 symbols           945 + 3780
frame length, PN420                    4200 symbols           420 + 3780
frame at nominal rate, PN945           604,800 cycles         4725 x 128
=====================================  =====================  =========================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has three clocks. Their names are used unchanged in RTL, SDC and
sign-off.

==========  ==================================  ===========  =============================================
clock       source                              period       logic
==========  ==================================  ===========  =============================================
clk_smp     port, sample PLL, 128 x 7.56 MHz    1.0334 ns    everything after the crossing buffer's read port
clk_ch      port, channelizer (ADC clock / 4)   1.000 ns     input capture, pairing, buffer write port
scan_clk    port, tester                        10.0 ns      scan shift only
==========  ==================================  ===========  =============================================

clk_ch and clk_smp are asynchronous. Every signal between them passes a
two-stage synchronizer (single bits, Gray pointers, handshakes) or is held data
of the crossing buffer whose use follows a synchronized pointer.

3.2 Resets
----------

Each fast domain has its own active-low reset port, rst_smp_n and rst_ch_n.
Assertion is asynchronous. Release passes a two-stage reset synchronizer in its
own domain. All other flip-flops take a synchronous reset from that
synchronizer's output, because no ASAP7 scan flip-flop has an asynchronous
reset. The synchronizers' own flip-flops are the only ones with an
asynchronous reset (DFFASRHQNx1). reg_ack and tr_valid are ANDed at the port with the synchronizer's
output, so they fall as soon as rst_smp_n is asserted, even with clk_smp
stopped. An access in flight is then lost and not acknowledged.

After every release of rst_smp_n a clear pass zeroes state entries 0 to 31 and
all 256 rows of the eight history macros in parallel, and frees the four header
slots. It takes 260 cycles. Zero history and zero sums are a consistent start
for the running correlations (5.4). The clk_smp side counts as in reset until
the pass ends: the crossing buffer stays closed, no pair is taken, reg_ack stays
low and tr_valid stays low.

A reset of either domain alone flushes the crossing buffer with a handshake.
Each side holds its pointer at zero and its port closed until the other side's
synchronized acknowledge shows that its pointer has been cleared too. Pairs in
the buffer at that moment are discarded. No pair is ever delivered twice, and
every pair written after the port reopens is delivered. Both synchronized
pointers pass two more flip-flops than the flush request, so each side closes
before it can see a cleared or partly cleared Gray pointer.

A reset of clk_ch alone loses samples of every channel, so when its flush
completes the clk_smp side marks all 32 channels to return to search at their
next pair. A pair dropped on overflow marks its own channel (5.1).

3.3 Modes
---------

Sign-off and the SDC use three modes.

=======  ===============================  ========================================  ===========================
mode     case analysis                    clocks timed                              purpose
=======  ===============================  ========================================  ===========================
func     test_mode = 0, scan_en = 0       clk_smp, clk_ch                           mission mode
shift    test_mode = 1, scan_en = 1       scan_clk through both clock controllers   load and unload of 8 chains
capture  test_mode = 1, scan_en = 0       clk_smp, clk_ch at full frequency         at-speed launch and capture
=======  ===============================  ========================================  ===========================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. OCV is a 5%
derate, early and late, on cells and nets, and 10% on the macros, which have a
typical timing view only. Setup and hold are met in every mode at SS (0.63 V,
100 C) with maximum RC, and hold also at FF with minimum RC.

4 Ports
=======

The ports, their timing and the register map are specified in the interface
specification. In summary, the channelizer input
(ch\_, clk_ch) and the timing-recovery output (tr\_, clk_smp) interleave bit by
bit along the north edge in the front-end partition's frozen order, the clock
pins sit at the centre of the north edge, and the asynchronous register port
(reg\_) with the test and reset pins lies on the west edge. Every north-edge
port is registered in a flip-flop next to its pin.

5 Function
==========

5.1 Input capture and pairing
-----------------------------

The ch\_ inputs are captured in clk_ch port registers. A channel's samples
alternate between sample a (on time) and sample b (half a symbol later), and a
per-channel flag, cleared by rst_ch_n, tells which one is next. Sample a is held
(32 x 28 bits) until sample b of the same channel arrives. The pair is then
written to the crossing buffer as one 64-bit entry.

=========  ================================================================
bits       field
=========  ================================================================
[63:62]    zero
[61]       lost: an earlier pair of this channel was dropped
[60:56]    channel
[55:42]    I of sample a, signed 14 bits
[41:28]    Q of sample a
[27:14]    I of sample b
[13:0]     Q of sample b
=========  ================================================================

A pair that finds the buffer full is dropped. The drop sets the sticky
overflow bit (STATUS[0], cleared only by rst_ch_n) and the channel's lost flag.
While the port is closed by a reset of either domain (3.2), samples are
discarded but still toggle their channel's flag, because the channelizer keeps
streaming and cannot see the port close. A pair is written only when both of
its samples arrived with the port open. The flags count every sample captured
from the second rising clk_ch edge after rst_ch_n is released. The lost flag
travels in bit 61 of that channel's next written pair and is then cleared. Pairing before the crossing keeps the clk_smp
side free of any sample-order dependence, because every entry is a complete unit
of work whatever the channel order at the input.

5.2 Crossing buffer
-------------------

The buffer is the 64x64 register file (fakeregfile_64x64) with its write port
on clk_ch and its read port on clk_smp, addressed by 7-bit Gray pointers. It
holds 64 pairs, 128 samples, and absorbs the channelizer's bursts. The read side
presents the oldest entry (show-ahead) and can pop one entry per cycle.

5.3 Slot pipeline
-----------------

Slots are three clk_smp cycles long on a free-running grid, and each carries one
pair. The nominal load is one pair every 4 cycles, so slots are 75% busy and
capacity is 1.33 times the nominal rate. This margin covers ppm offset between
the channelizer and the sample PLL and lets the buffer drain after bursts.

The read side holds the two oldest entries of the buffer in a lookahead queue.
At each slot start it takes the older entry if its channel differs from the
channel of the previous slot, else the younger one under the same rule, else
it leaves the slot idle. A previous slot that was idle matches no channel. Pairs
of one channel therefore keep their order, and a pair of channel c never enters
the slot right after a pair of channel c. Every pair thus sees the complete
result of the previous pair of its channel, the loop is sequential per channel,
and the reference model needs no slot timing.

A slot with pairs waiting stays idle only where one channel has three of four
consecutive pairs. An order in which no channel has more than two of any four
consecutive pairs therefore loses no slot. Other orders can lose slots. The
order X X Y repeated loses one slot in four and so carries 0.75 pairs per slot,
less than the 0.758 that 1% above nominal needs. Runs of three of each channel
in turn (X X X Y Y Y Z Z Z) lose one slot at the start and none after. The
interface specification gives the figures.

The state RAM (64x256, single port) holds one 256-bit entry per channel
(entries 32 to 63 are unused). Within every slot, cycle 0 reads the entry of the
slot's channel, cycle 1 is free for a register-port read, and cycle 2 writes
back the entry of the slot two earlier. The per-channel 10-bit symbol count q
lives in flip-flops, so that the history addresses are known in cycle 0.

The table gives the entry layout. Bit positions are the RTL's and are not
visible at the ports. The register port shows the fields listed in the interface
specification.

================  ======  =====================================================
field             bits    meaning
================  ======  =====================================================
phase             24      NCO phase P of sample a, unit 2^-24 cycle
frequency         24      NCO frequency F per sample, signed, unit 2^-24 cycle
state             3       acquisition state (5.5)
mode              2       01 PN420, 10 PN945, 00 none
frame_pos         13      symbol position in the frame, 0 = first header symbol
pn_state          9       header PN generator state at frame_pos
pn_previous       1       chip at frame_pos - 1
agree_early       10      early agreement count (5.7)
agree_ontime      10      on-time agreement count
agree_late        10      late agreement count
locked            1       tr_lock
missed            1       one failed header since the last good one
judged            1       this header has been judged
slot              2       owned header slot
angle             16      coarse angle theta, unit 2^-16 cycle
c420_i, c420_q    10, 10  PN420 correlation sum, signed
e420              9       PN420 window energy
c945_i, c945_q    11, 11  PN945 correlation sum, signed
e945              10      PN945 window energy
peak_valid        1       a peak is being followed
peak_mode         1       0 PN420, 1 PN945
peak_metric       22      squared magnitude at the peak
peak_i, peak_q    11, 11  correlation at the peak
peak_count        6       symbols left before detection
================  ======  =====================================================

The fields use 240 of the 256 bits.

5.4 Header autocorrelator
-------------------------

For each pair, sample a is quantized to a ternary value per component,
x = (qI, qQ):

* q(v) = +1 if v >= T, -1 if v <= -T, 0 otherwise, with T from the QUANT register.

It is stored as a 4-bit nibble, I code in bits [3:2] and Q code in [1:0], with
code 01 for +1, 11 for -1 and 00 for 0. Each channel keeps a circular history of
1024 symbols indexed by q, its symbol count. Cleared history reads as zero.

A PN420 header is 82 + 255 + 83 symbols and a PN945 header is 217 + 511 + 217,
so x(t) = x(t - Np) over Ng - Np symbols at the end of each header. The
running correlations over that window W = Ng - Np are

* ``C420(t) = C420(t-1) + x(t)·x*(t-255) - x(t-165)·x*(t-420)``
* ``E420(t) = E420(t-1) + |x(t)|² - |x(t-165)|²``
* ``C945(t) = C945(t-1) + x(t)·x*(t-511) - x(t-434)·x*(t-945)``
* ``E945(t) = E945(t-1) + |x(t)|² - |x(t-434)|²``

with the energy of x equal to qI² + qQ². Each symbol therefore reads taps 165, 255, 420, 434, 511
and 945 symbols back. The requirements give 876 symbols (365 + 511), which
follows the cited paper's pre- and postamble lengths for PN945 (182 and 183);
these do not add up to 945 with the PN511. A 365-symbol window inside the 434
matching symbols gives a 70-symbol plateau instead of a peak, so the design uses
W = 434 and a depth of 945, which the same eight macros hold.

A detector passes when ``16·(abs(C_i) + abs(C_q)) > THR·E``, THR being the DETECT
register. Its peak metric is the squared magnitude P = C_i² + C_q². The
squared magnitude is used for the peak because a random body product that
leaves the window adds to the orthogonal component of C, which raises
abs(C_i) + abs(C_q) but hardly changes C_i² + C_q². In the search state each symbol
does the following, after the sums are updated:

1. The candidate is PN945 if its detector passes, else PN420 if its detector
   passes, else there is none.
2. If there is a candidate and either no peak is followed or the candidate's
   P is greater than the peak's, the candidate becomes the peak (mode, P and
   C) and peak_count is set to 32.
3. Otherwise, if a peak is followed, peak_count decreases by one. When it
   reaches 0 the frame start is detected.

The peak lies on the last header symbol, so on detection that symbol lies 32
symbols back, and the next symbol's frame_pos is Ng + 32. Random body symbols
can still move the peak. With the reference model, 20 PN945 headers at 0 Hz
and 20 PN420 headers at -7 kHz had the peak within two symbols in all but one
case each (``test_detection_spread_on_random_bodies``), and the sweep's phase
hypotheses (5.6) cover two symbols each way. frame_pos holds its value in
SEARCH. The detected mode is
the peak's, and the coarse angle theta is the CORDIC angle of the peak's C (6.4).
The CORDIC runs one iteration per pair of the channel while it is DETECTED,
with its x, y and count held in the entry over the peak record, so the angle is
ready long before the next frame_pos 0.

5.5 Acquisition sequence
------------------------

Each channel steps through five states. Transitions are taken at the end of
the pair's processing, and the pair's own outputs use the state it started with.

=====  =========  ===============================================================
code   state      action per pair
=====  =========  ===============================================================
0      SEARCH     F = P = 0. Peak search (5.4). On detection go to DETECTED.
1      DETECTED   At frame_pos 0 load F = F(theta, 0). At frame_pos N1 claim the
                  lowest free header slot and go to CAPTURE, writing sample 0.
                  With no free slot, try again one frame later. P advances
                  with the old F in the pair that loads the new one.
2      CAPTURE    Write derotated sample a as header sample n = frame_pos - N1.
                  After n = Np - 1 go to SWEEP; the sweep is queued.
3      SWEEP      At frame_pos 0 with the slot's result (k, d) ready: load
                  F = F(theta, k), set the next frame_pos to d + 1, free the slot
                  and go to TRACK. Without a result, wait for the next frame_pos 0.
4      TRACK      Phase detector and loop on header symbols, agreement counts on
                  the PN part (5.7).
=====  =========  ===============================================================

N1 is 82 for PN420 and 217 for PN945, Np is 255 and 511, Ng is 420 and 945, and
the frame length FL is Ng + 3780. frame_pos counts modulo FL.

A sweep of P passes (5.6) takes P·(Np + LANES) + LANES + 9 cycles. Each pass
loads the lanes' steps in LANES cycles and then reads the Np header samples,
and after the last pass LANES + 9 cycles pick the result. A sweep alone in the
bank holds STATUS[8] high for exactly this time. The table gives the lengths.

=====  =====  ======  ======
mode   lanes  passes  cycles
=====  =====  ======  ======
PN420  6      20      5,235
PN945  6      40      20,695
PN420  12     10      2,691
PN945  12     20      10,481
=====  =====  ======  ======

A sweep starts three cycles after its last header sample is captured, in
cycle 9 of the pair at frame_pos N1 + Np - 1 (section 8), unless another sweep
is running. A queued sweep starts once the running one has read its last
sample, LANES + 8 cycles before that sweep's end, so STATUS[8] stays high
between them. A sweep ends in the cycle in which it writes its result, which
is the first cycle with STATUS[8] low when no sweep follows, and the result
can be read from the next cycle. A pair at frame_pos 0 reads it in cycle 4, so
it applies the result if its slot starts no earlier than three cycles before
the sweep's end.

At the nominal rate a PN945 channel reaches its next frame start about 512,000
cycles after its capture ends, so four queued sweeps finish long before.
A result that is not ready at frame_pos 0 is applied one frame later, which the
reference model does not follow, so testbench cases that feed channels faster
are built to keep that slack. The slot field
keeps its last value after the slot is freed.

A channel returns to search when a pair arrives with its lost bit, when it is
marked by a clk_ch reset (3.2), when it holds a slot that is no longer its own
(6.6), and after two failed headers in TRACK. Return to search happens before the
pair is processed in the first three cases and after it in the last. In the
first three cases the pair already leaves with the search state: tr_header_mode
00, tr_lock 0, tr_frame_start 0 and phase 0. Return to search sets
SEARCH, mode 0, F = P = 0, locked = missed = 0, clears the peak and frees and
cancels an owned slot. The correlation sums and the history are kept.

5.6 Header capture and correlator bank
--------------------------------------

Four header slots, each of 512 samples of 16-bit I and Q, fill the two 256x128
macros. Slot s uses rows 128·(s mod 2) to 128·(s mod 2) + 127 of macro s/2, four
consecutive samples per word. Header sample n goes to row 128·(s mod 2) + n/4,
bits [32·(n mod 4) + 31 : 32·(n mod 4)], with I in the upper 16 bits. A
three-sample staging register per slot writes one word every four samples. Both
Np are 3 more than a multiple of 4, so the last sample also writes the partial
word, with the fourth sample zero. A slot is owned by one channel from capture
to the end of its sweep, and a reset frees all four.

LANES lanes (parameter, 6 built, 6 to 12 accepted) each test one frequency step
k with one PN phase hypothesis d. A hypothesis (k, d) has the sum

* S(k, d) = sum over n = 0 .. Np-1 of h(n) · conj(c(n + d)·(1 + j)) · e^(-j2π·k·n/Np)

evaluated as defined in 6.5, and the metric abs(Re S) + abs(Im S). PN945 takes k from
-21 to 21 and PN420 from -11 to 11. d takes -2, -1, 0, +1 and +2, so that a frame start
found up to two symbols early or late still gives the right step. For each d
in that order the bank runs ceil(K / LANES) passes over the slot's Np samples,
lane l of pass j taking k = -Kmax + j·LANES + l while that is at most Kmax. With
six lanes PN945 takes 40 passes and PN420 20. In a pass every lane takes the same
header sample and the same chip each cycle. Lanes without a step in the current
pass, and all lanes between sweeps, are clock-gated. The result is the first
hypothesis with the greatest metric in the order (d, k), both ascending. It does
not depend on LANES.

Pending sweeps run one at a time, lowest slot first. Header capture has priority
over the bank on a shared macro, and the bank reads each word ahead, so that it
does not stall. A cancel stops the slot's sweep or removes its request.

5.7 Tracking loop
-----------------

Every pair is derotated by the channel's NCO. Sample a uses phase P and sample b
phase P + F (modulo 2^24). After the pair,

* P' = P + 2·F + e·GP
* F' = F + e·GF

where e is the phase detector's output. e is 0 except in TRACK on header symbols
(frame_pos < Ng), where, with s = 1 - 2·c(frame_pos) the known chip as ±1 and y
the derotated sample a,

* e = sign(s·(y_q - y_i)), that is +1, 0 or -1.

The steps follow from the LOOP register's shifts KP and KI as the table shows.
A step whose exponent reaches 24 is 0. Each pair takes KP and KI once, so after
a LOOP write every pair uses either the old or the new shifts.

================  ==========  ==========
frame_pos         GP          GF
================  ==========  ==========
0 to 63           2^(KP+3)    0
64 to Ng - 1      2^KP        2^(KI+2)
================  ==========  ==========

On the PN part (N1 <= frame_pos < N1 + Np) three counts are kept, each
restarting at frame_pos N1: agree_ontime counts s·(y_i + y_q) > 0, and
agree_early and agree_late count the same with the chips at frame_pos - 1 and
frame_pos + 1. After the last PN symbol the header is judged:

* The pass count is Np/2 + Np/8 in integer halves, 318 for PN945 and 158 for
  PN420.
* If agree_early reaches the pass count and exceeds agree_ontime by more than
  16, the next frame_pos is one lower than usual (the position is held).
  Otherwise, if agree_late does so, the next frame_pos is one higher. The PN
  generator follows.
* A header passes if any of the three counts reaches the pass count. It sets
  locked and clears missed. A failed header sets missed, or, with missed
  already set, returns the channel to search.

A held position repeats the last PN symbol. The phase detector and the counts
act on it as on any other symbol, but the header is judged once, which the
judged bit records until frame_pos N1 of the next frame.

The phase detector sees the carrier on header symbols only, and a frequency
error of a whole multiple of the frame rate (1,800 Hz for PN420, 1,600 Hz for
PN945) turns the phase by whole cycles from one header to the next. A loop that
moved F on every header symbol would settle on such a multiple. The first 64
header symbols therefore take up the phase that the body left, up to half a
cycle at the reset KP, and leave F alone. On the rest of the header the signs
of e then follow the frequency error, and F moves towards the carrier offset
rather than towards a multiple of the frame rate.

The table gives the residual frequency error that the reference model reaches
at the reset LOOP value, noise-free, from a frequency error of up to 8 kHz
either way at the start of TRACK and any starting carrier phase. The residual
comes from the sign detector's phase step of 2^KP per symbol.

=======  =========================  ================
mode     frames after TRACK begins  residual error
=======  =========================  ================
PN420    30                         150 Hz
PN945    15                         40 Hz
=======  =========================  ================

This keeps the header alignment when the channelizer's sample clock drifts
against the transmitter's symbol clock. At 20 ppm a PN945 frame drifts by 0.095
symbol, so the count slips by one symbol in about eleven frames, and the next
header's early or late count then exceeds the on-time count.

5.8 Outputs and register port
-----------------------------

Both derotated samples of a pair leave in consecutive cycles through the tr\_
port registers, a first. Within a channel samples keep their order. Across
channels the order may differ from the input. Each sample carries its channel,
the channel's mode (00 in SEARCH), and its locked bit. tr_frame_start is high
on sample a of a pair whose frame_pos is 0 in any state but SEARCH. Each sample's
fields come from the channel's state before the pair's processing.

The register port synchronizes reg_req into clk_smp in two stages, uses
reg_addr, reg_write and reg_wdata as held data, drives reg_rdata from a
register and raises reg_ack. It drops reg_ack when the synchronized reg_req
falls. Per-channel reads use the free cycle 1 of the state RAM.

6 Arithmetic
============

6.1 Tables
----------

All rounding below is floor(x + 0.5). Shifts of signed values are arithmetic.

=========  ============  ==============================================
table      index         entry
=========  ============  ==============================================
COS10(p)   p, 0 to 1023  floor(2047·cos(2π·p/1024) + 0.5), signed 12
SIN10(p)   p, 0 to 1023  floor(2047·sin(2π·p/1024) + 0.5), signed 12
COS8(a)    a, 0 to 255   floor(255·cos(2π·a/256) + 0.5), signed 9
SIN8(a)    a, 0 to 255   floor(255·sin(2π·a/256) + 0.5), signed 9
=========  ============  ==============================================

6.2 Derotator
-------------

For a sample (xi, xq) of 14 bits and a 24-bit phase φ, with p = φ[23:14],

* y_i = (xi·COS10(p) + xq·SIN10(p) + 512) >> 10
* y_q = (xq·COS10(p) - xi·SIN10(p) + 512) >> 10

Both fit 16 bits without saturation (at most 23,170 in magnitude).

6.3 PN sequences
----------------

The m-sequences come from Fibonacci generators that shift right and output bit
0, started from state 1 (m(0) is bit 0 of state 1).

=======  =====  ====================================  ==============
mode     Np     next state                             period
=======  =====  ====================================  ==============
PN945    511    {s[0] ^ s[4], s[8:1]}                  511
PN420    255    {s[0] ^ s[2] ^ s[3] ^ s[4], s[7:1]}     255
=======  =====  ====================================  ==============

Header symbol h (0 <= h < Ng) carries chip c(h) = m((h - N1) mod Np), sent as
(1 - 2·c)·(1 + j). The pre- and postambles are therefore the cyclic extension
of the PN part. The block acquires headers whose PN phase is the same in every
frame. A header whose phase changes from frame to frame is not acquired.

6.4 Coarse angle and NCO frequency
----------------------------------

The coarse angle theta of a correlation (ci, cq) is computed by a vectoring
CORDIC in 16-bit angle units (2^16 per cycle):

1. x = ci, y = cq, z = 0. If x < 0, then x = -x, y = -y, z = 32768.
2. x = x·64, y = y·64.
3. For i = 0 to 13: if y >= 0, then (x, y, z) = (x + (y >> i), y - (x >> i),
   z + A(i)), else (x - (y >> i), y + (x >> i), z - A(i)), with
   A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
4. theta = z modulo 2^16, read as signed.

The NCO frequency for step k is

* F(theta, k) = ((theta + 65536·k) · M) >> 16, with M = 16416 for PN945 and
  32896 for PN420, and F wraps modulo 2^24,

that is (theta/2^16 + k) / (2·Np) cycles per sample in units of 2^-24.

6.5 Lane arithmetic
-------------------

For hypothesis (k, d) the lane steps a 16-bit phase by
STEP(k) = floor((2·k·65536 + Np) / (2·Np)), starting from 0 at n = 0, and uses
a = phase[15:8]. For header sample n = (h_i, h_q):

* s = 1 - 2·m((n + d) mod Np)
* u = s·(h_i + h_q), v = s·(h_q - h_i)
* ru = u·COS8(a) + v·SIN8(a), rv = v·COS8(a) - u·SIN8(a)
* acc_i += ru >> 8, acc_q += rv >> 8

and the metric is abs(acc_i) + abs(acc_q) after n = Np - 1. acc_i and acc_q fit 28
bits.

6.6 Slot watchdog
-----------------

Each owned header slot has a counter that every pair of its owner clears, so
that a channel the channelizer stops sending during its capture cannot hold a
header slot forever. When the counter reaches 4096 the header slot is freed
and its capture or sweep cancelled. The owner returns to search at its next
pair (5.5).

The table gives the edges on the slot grid of 5.3, in cycles from the start of
the slot of the owner's last pair (cycle 0 of section 8). A pair of the owner
whose slot starts no later than the first figure keeps the header slot, and
one whose slot starts at the second figure or later finds it freed. A claim
clears the counter seven cycles later than a pair does, so the edges after the
pair that made the claim lie later.

==================================  ========  ==========  ==========  ==============
owner's last pair                   kept to   freed from  reads free  claimable from
==================================  ========  ==========  ==========  ==============
a pair that held the header slot    4,098     4,101       4,096       4,097
the pair that claimed it            4,104     4,107       4,103       4,104
==================================  ========  ==========  ==========  ==============

The header slot reads free (STATUS[7:4]) from the cycle given, and its cancel
is sent to the correlator bank in the next cycle. A claim by another channel
in that cycle or later takes the header slot, and a claim one cycle earlier
does not. Cancels leave one per cycle, lowest header slot first, so a header
slot freed together with a lower one becomes claimable a cycle later.

7 Memories
==========

Each macro is reached only through a wrapper module. fakeram7_64x256 and
fakeregfile_64x64 ship no usable simulation model, so the project has its own in
``models/``.

=================  =================  =====  ============  ==============
use                macro              count  size (um)     wrapper
=================  =================  =====  ============  ==============
crossing buffer    fakeregfile_64x64  1      8.36 x 28.0   regfile_64x64
symbol history     fakeram_256x64     8      16.72 x 42.0  sram_256x64
header store       fakeram_256x128    2      16.72 x 84.0  sram_256x128
channel state      fakeram7_64x256    1      33.25 x 46.8  sram_64x256
=================  =================  =====  ============  ==============

The macros have a typical view only (clock to data 218 ps), so they carry a 10%
derate. All their pins lie on the west edge in M4.

The history is spread over the eight 256x64 macros by symbol position q. Macro
q[9:7] holds the symbol at row {channel, q[6:4]}, nibble q[3:0] (bits
[4·q[3:0] + 3 : 4·q[3:0]]), which fills each macro exactly. With this map the
six taps of any symbol fall at most three to a macro and at most one in the
macro being written. That macro reads its word in slot cycle 0 and the tap in
cycle 1, and writes back the merged word in cycle 2, so the merge is a one-cycle
path from the macro's read data to its write data. Every other macro reads its
taps in cycles 0 to 2. No macro is asked for more than three accesses in a slot.

8 Tracking-loop schedule
========================

The table gives the loop's cycles, counted from the state read in slot cycle 0.
The phase error of a pair reaches the channel's derotation at most eight cycles
after its state read, including forwarding around the state RAM.

=========  ==============================================================
cycle      stage
=========  ==============================================================
-6         slot rule picks the pair, symbol counts of both candidates read
-5         pair issued, force flag read, slot watchdog cleared in cycles -4 to -2
-5, -4     history tap addresses and access schedule
-3 to -1   history reads and word merge, one slot ahead of the state read
0          state RAM read issued
1          state registered, slot ownership checked, correlation sums
2          forwarding mux, NCO phase, sine and cosine lookup for sample a
3          lookup for sample b
3 to 5     complex multiply of sample a, three stages
4 to 6     complex multiply of sample b
6          derotated sample a (output and header capture), phase detector
7          derotated sample b, loop filter selects among prepared candidates
8          write-back (slot cycle 2), forwarded into the next pair's NCO stage
=========  ==============================================================

The correlation magnitudes, squares and peak comparison run in cycles 3 to 7,
and the acquisition decisions in cycle 4 with the slot table updated in cycle
5.

The next pair of the same channel starts six cycles or more after this one
(5.3). The only pair that can read a stale entry is one two slots later; it
takes the write-back register, loaded at its own cycle 2, in place of the RAM
data. A pair three slots later reads the RAM after the write.

9 Test
======

9.1 Chains and clock controllers
--------------------------------

Scan uses eight chains, each in one domain: chains 0 to 6 in clk_smp and chain
7 in clk_ch, which holds the input capture, pairing and write-side flip-flops.
The reset synchronizers, the synchronizers' first stages and the clock
controllers' own flip-flops are not in chains. Every other flip-flop becomes a
scan flip-flop. The scan ports stand in the RTL with scan_out tied low, and the
flow replaces and stitches by location. After the clock tree is built, each
chain is stitched again so that the flip-flops of one clock leaf follow each
other, and it ends on its flip-flop nearest its scan_out pin. The buffer of
every scan port stands at its pin.

Each fast domain has a clock controller near its clock port. Its output is one
AO222 clock select: the functional clock when test_mode is 0, scan_clk when
test_mode and scan_en are 1, and the output of its ICG when test_mode is 1 and
scan_en is 0. In func the clock therefore passes no clock gate, because a timer
passes no edge through an ICG whose enable is held at 1 and would leave every
register untimed. In capture the controller synchronizes the fall of scan_en
into its own domain with its own flip-flops on the free functional clock, and
opens the ICG for exactly two functional cycles, the launch and capture
pulses. The tester holds scan_clk low
while scan_en changes, so the clock selection does not glitch. Lane clock gates
use the ICG cell behind ``clock_gate``, with its test enable on scan_en.

9.2 Return to mission mode
--------------------------

Shift and capture overwrite every flip-flop in the chains. When test_mode
falls, each of them holds the last bit shifted into it or the value of the last
capture pulse. This includes the state machines, pointers and counters of both
domains, the DETECT, QUANT and LOOP registers, the port registers and the flush
handshake of the crossing buffer. The macros are clocked in shift and capture
with addresses and enables that come from chain data, so their contents are
arbitrary too. The flip-flops outside the chains keep working. The reset
synchronizers stay released while the reset ports are high, and the first
stages of the synchronizers hold a sample of their inputs.

While test_mode is 1 the reg\_ and tr\_ outputs show chain data and follow
neither the handshake nor the output rules. reg_ack and tr_valid are gated by
the reset synchronizers alone, so either can rise on a scan_clk edge or a
capture pulse while reg_req is low.

Before mission traffic the block is reset as at power-up. With test_mode and
scan_en at 0, rst_smp_n and rst_ch_n are held low together for at least four
cycles of each functional clock and then released. The table gives the reason
for each part of this rule.

=================================  ==========================================================
part of the rule                   reason
=================================  ==========================================================
test_mode and scan_en at 0         A flip-flop takes its synchronous reset only on an edge of
                                   its functional clock, which reaches it in func alone.
both resets together               A reset of one domain flushes the crossing buffer by a
                                   handshake with the other domain (3.2), whose pointer,
                                   request and acknowledge still hold chain data.
four cycles of each clock          The Gray pointers pass four flip-flops into the other
                                   domain and the first stages have no reset, so only after
                                   four edges does every stage carry the other side's reset
                                   value.
=================================  ==========================================================

After the release, the clear pass of 3.2 zeroes state entries 0 to 31 and the
history macros and frees the header slots, which replaces the macro contents
that matter. The crossing buffer's pointers start at zero, so no stale entry is
read, and a header slot is written before its sweep reads it. reg_ack and
tr_valid stay low until the pass ends. From then on the registers read their
reset values, STATUS, LOST and PAIRS read 0, and every channel starts in SEARCH
with a zero entry. The register master ignores reg_ack and reg_rdata, and timing
recovery ignores the tr\_ port, from the rise of test_mode until the pass ends.
A reg_req held high across this time is served once the pass ends, as after
any reset (interface specification, section 5).

10 Floorplan
============

The outline follows from the synthesized area at 52% starting utilization, in
a rectangle of about 2:1 with the long side north. The table places the units
by data flow.

=============================  =========================================================
region                         contents
=============================  =========================================================
north band, full width         port registers of both buses, interleaved as the pins
north centre                   clock pins, both clock controllers, register file, input capture and pairing
centre                         slot pipeline, autocorrelator and tracking logic, state RAM with a wide channel on its pin side
south, west two thirds         eight history macros in four mirrored pairs around shared pin channels
east                           two header-store macros mirrored about a shared pin channel, lanes west of them
west                           register port pins and register block, test and reset pins below them
=============================  =========================================================

Each clock gets a spine along the north band from its controller, because both
trees must reach the whole row of port registers within the port-skew window.
Skew is at most 80 ps per domain and insertion delay at most 350 ps, controller
included. Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 and M6
straps over the core and the macros, and M8 and M9 straps fed from the chip's
bumps. The chip's core bumps stand on a 50 um lattice, VDD and VSS alternating
like a chessboard, and the block is placed with its origin on a lattice point,
so that its bumps stand at x = 25 + 50 i and y = 25 + 50 j um (i from 0 to 4, j
from 0 to 2): eight VDD bumps where i + j is even and seven VSS bumps where it
is odd, each with a 16 um pad. Static IR drop stays within 3% per rail, with
3 mW per 256x64 macro and for the register file, and 5 mW per 256x128 macro
and for the 64x256, on top of each macro's own power in the workload.

The grid is sized from the current budget below, at the power that sign-off
found on run 09's layout (98.4 mW, 141 mA per rail). The macros draw 79% of it through
their M4 supply bars, so the macro grid carries the densest currents.

=====================  ===========  ===============================================
load                   current      path to the bumps
=====================  ===========  ===============================================
256x64 macro           8.2 mA       56 bars per rail, fed at 1.08 um steps
256x128 macro          11.0 mA      110 bars per rail, fed at 1.08 um steps
64x256 macro           11.1 mA      62 bars per rail, fed at 1.08 um steps
register file          12.1 mA      19 bars per rail over 8.4 um width
standard cells         29 mA        M1 and M2 rails, M5 and M6 at 5.4 um
one VDD bump           17.6 mA      three M9 straps under its pad
one VSS bump           20.1 mA      three M9 straps under its pad
=====================  ===========  ===============================================

The straps of each layer are listed in the next table. Sheet resistances are
the kit's (M7 to M9 at 0.40 ohm per square, M5 at 0.46, M4 at 0.49), and a V4
or V5 cut has 11.8 ohm.

=====  ========================================  =====================================
layer  straps per rail                           role
=====  ========================================  =====================================
M9     2 um every 6.25 um, vertical              bump current across the die
M8     2 um every 6.25 um, horizontal            with M9, a mesh of 1.25 ohm/sq a rail
M7     0.544 um every 10.8 um, 2.7 um on macros  down to M6 and the macro grid
M6     0.288 um every 5.4 um, 2.16 um on macros  across the cell rows and macros
M5     0.12 um every 5.4 um, 1.08 um on macros   to the cell rails and macro bars
=====  ========================================  =====================================

The drop of each group of layers was found by making the layers above it
lossless in the flow's drop analysis (scripts/grid_drop.tcl), on run 09's
placement and power. The next table gives the worst VDD drop that each group
adds, for run 09's grid (1.6 um M8 and M9 straps every 25 um, one M5 and M6 pair every
5.4 um over the macros) and for this grid.

=====================  ===========  ===========
layers                 first grid   this grid
=====================  ===========  ===========
M8, V8, M9             5.72%        0.61%
M5 to M7 and V5 to V7  2.73%        0.13%
V4                     0.28%        0.02%
M1 to M4 and V1 to V3  0.65%        0.58%
whole grid             9.38%        1.34%
=====================  ===========  ===========

Spreading from a pad into the M8 and M9 mesh takes about 4 mV, and the
register file's 12 mA enter through eight M5 straps and about 150 V4 cuts.
The M9 straps come in VSS and VDD pairs every 6.25 um, a pair centred on every
bump column with its straps 3.125 um apart, so that three straps of each rail
pass under every pad. The drop analysis
feeds each rail on each of its straps under each of its pads, at the pad's
centre and 6 um above and below. SLVT cells
are at most 35% of cells.

10.1 Spare cells
----------------

Spare cells allow a functional change after the base layers are made, with new
metal only. They stand in clusters of twelve cells and one tie cell, chosen for
the gates that such a change needs most. Every cluster holds the cells below.

====================  ==========================  =====  ============================================
function              cell                        count  use in a change
====================  ==========================  =====  ============================================
two-input NAND        NAND2x1_ASAP7_75t_R         2      gating, decode, any function with inverters
two-input NOR         NOR2x1_ASAP7_75t_R          2      gating, decode
inverter              INVx1_ASAP7_75t_R           2      polarity
AND-OR                AO21x1_ASAP7_75t_R          1      a mux half or an added term
OR-AND                OA21x2_ASAP7_75t_R          1      an added condition on an enable
exclusive OR          XOR2x1_ASAP7_75t_R          1      a sign, a parity or a bit flip
buffer                BUFx2_ASAP7_75t_R           1      a delay or a short branch
buffer                BUFx4_ASAP7_75t_R           1      a long or heavily loaded branch
flip-flop             DFFHQNx1_ASAP7_75t_R        1      a new register or a retimed bit
tie low               TIELOx1_ASAP7_75t_R         1      ties every input of the cluster
====================  ==========================  =====  ============================================

The flip-flop is of the kind that the design's registers are built from
before scan insertion. Their resets are synchronous, so they have no reset
pin, and the spare has none either. It stays outside the
scan chains, and its clock pin is tied low until a change connects it to a
clock leaf.

Clusters stand on a 20 um grid over the core, each in one row. A cluster keeps
4 um from every macro, which is the 2 um halo and room for the macro's pin
access, and the soft-blocked channels between macros hold clusters only along
this middle strip. A grid point that falls in a keep-out moves its cluster
along the row by up to half a pitch, or drops it, so 81 of the 91 grid
points hold a cluster. Two grid points beside one channel between history
macros both move into its middle strip. Every input is tied to the
cluster's own tie cell and every output is left open. The gates and tie cells
are dont_touch, so that repair and resizing leave them. The flip-flop is not,
because the tree builder stops on a dont_touch flip-flop, and with its clock
tied it carries no timing path that repair could reach. The clusters carry no
clock, no scan and no hold repair.

A metal-only change routes on M2 to M7 as the block's router does, with
pin access on M1 and the vias between. The base layers, the cells' own
shapes and the supply grid stay as they are.

The next table gives the spares of the layout by type, as
``scripts/spare_cells.tcl`` counts them on the final database of run 18,
with the largest distance from any register to its nearest spare of each
type. The check fails on a missing or incomplete cluster, or on a distance
over 24 um, which is the grid's 20 um plus half a cluster row and room for
legalization.

=========  =====  ========  ============================
type       cells  area um2  largest distance to register
=========  =====  ========  ============================
NAND2      162    14.17     19.6 um
NOR2       162    14.17     19.6 um
inverter   162    7.09      19.3 um
AO21       81     7.09      20.4 um
OA21       81     8.27      19.8 um
XOR2       81     14.17     20.4 um
BUFx2      81     5.90      20.5 um
BUFx4      81     8.27      20.2 um
DFFHQNx1   81     23.62     20.1 um
tie low    81     3.54      19.9 um
all        1,053  106.29
=========  =====  ========  ============================

The 1,053 spares are 1.56% of the final layout's 67,609 cells and 0.54% of
its cell area, and the routed layout fills 54.3% of the core with them
against 54.0% without (run 18). The clusters serve every standard-cell
region, as the table shows by the unit of each cluster's nearest register.
The table is run 18's, from the unit count of ``scripts/spare_cells.tcl``
on its final database.

===============================================  ==========  ========
region                                           registers   clusters
===============================================  ==========  ========
correlator bank, lanes and control               2,517       19
header capture and store                         795         10
header autocorrelator and CORDIC                 1,300       21
tracking loop                                    985         9
slot pipeline, scheduler and acquisition         1,493       9
input capture, pairing and crossing buffer       1,378       4
register port and output formatter               181         9
clock controllers, resets and other              27          0
===============================================  ==========  ========

The last region's 27 registers (clock controllers, reset and overflow
synchronizers, and 11 at the top level) have no cluster of their own as
nearest; the largest distances of the table above include them.

11 Size
=======

The first synthesis of the whole RTL, with eight lanes, gave 73,653 cells
flat. A hierarchical synthesis of the same RTL gave the split below (77,667
cells, the difference being cells that flat synthesis shares across units).

==========================================================  ========
unit                                                        cells
==========================================================  ========
input capture, pairing, crossing buffer                     7,120
header autocorrelator with history store and CORDIC         10,339
header capture and store                                    4,070
correlator bank, 8 lanes of 4,057 and 4,393 of control      36,849
tracking loop and slot control                              18,223
register port, output formatter, clock controllers, resets  1,066
==========================================================  ========

Every unit is above the plan's estimate, the lanes most (4,057 against 3,300),
because each lane's four rotation multiplies are Booth-recoded carry-save arrays
that meet the clock without a long adder. Six lanes, the smallest count the
specification accepts, come nearest the planned 50,000 cells, so LANES is 6.
The six-lane design synthesizes to 66,519 cells, with 11.2% SLVT. Nothing was
padded or cut to reach a size.

12 RTL freeze
=============

The RTL is frozen. Every register array is packed and every table is a packed
constant, so that synthesis neither infers memories nor merges a table's
output register into a read port, and each flip-flop keeps its RTL name.
Without this, sign-off's comparison of the netlist with the RTL could not pair
about 670 registers. The tables are one-dimensional constants and a few slices
are taken in generate loops, so that Icarus reads the RTL for the four-state
run. The RTL synthesizes to 68,336 cells (18,713 um2 with the macros). A change
of function is an ECO on the routed database, with its own sign-off
configuration, or a new build of the whole flow.
