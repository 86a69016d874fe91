.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

=============================
Gismondine-CR design review
=============================

1 Findings
==========

The plan was reviewed against the requirements before design work, by readers
who had no part in it, each working concrete cases through it. A second reading
of the plan and the requirements later added the cases C1 to C5. The table
lists every fault found, how the design answers it, and the test or run that
covers it. Run names are those of the testbench (``+test=NAME``), of the
model's own tests (``model/test_model.py``) and of the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A PN945 header has 434 symbols with x(t) = x(t-511). A 365-symbol window
       gives a 70-symbol plateau, so the frame start is off by up to 69
       symbols and the sweep picks a random step.
     - serious
     - W = 434, history depth 945, taps at 165, 255, 420, 434, 511 and 945,
       with the macro map of specification section 7.
     - acq945, acq420; model tests of frame start, step and the per-macro
       access count for every q
   * - R2
     - State entries, history rows and slot ownership start unknown after
       power-up or a mid-traffic rst_smp_n, so outputs are X and the running
       sums carry a bias that never decays.
     - serious
     - Clear pass of 260 cycles after every release of rst_smp_n, ports closed.
     - reset_smp; four-state simulation (``scripts/four_state.sh``) with
       memories that start unknown
   * - R3
     - Np is 3 more than a multiple of 4, so the last three header samples
       stay in staging and the last row keeps old data.
     - moderate
     - The last sample writes the partial word with the fourth sample zero.
     - acq945, acq420 straight after reset, with memories that start unknown
   * - R4
     - Pairing after the crossing idles slots on first samples; round-robin
       input 2% above nominal overflows in about 15,000 cycles.
     - serious
     - Pairing on the clk_ch side; whole pairs cross in the 64x64 register file.
     - orders (round-robin order at nominal and 1% above)
   * - R5
     - Two symbols of one channel in a row with a one-slot interlock give 0.89
       times the nominal rate.
     - serious
     - Two-pair lookahead taking the oldest pair whose channel differs from
       the previous slot's.
     - orders (two pairs per channel at nominal and 1% above)
   * - R6
     - A short rst_smp_n pulse clears the read pointer while the old
       synchronized write pointer remains, so delivered entries are replayed.
     - serious
     - Flush handshake with both pointers held at zero until the other side
       acknowledges.
     - reset_sweep
   * - R7
     - A reset of clk_ch alone loses about eight symbols of every channel,
       leaving captures and frame counters misaligned with tr_lock high.
     - moderate
     - All 32 channels return to search after a clk_ch reset; a pair dropped
       on overflow returns its own channel.
     - reset_ch, overflow
   * - R8
     - rst_smp_n falling just before the edge that sets reg_ack leaves reg_ack
       high for a cycle in reset, or for the whole reset with clk_smp stopped.
     - moderate
     - reg_ack and tr_valid gated at the port by the asynchronously asserted
       reset synchronizer output.
     - reset_smp
   * - C1
     - A tie in the correlation one symbol before the peak makes the capture
       start one symbol early; the PN is then shifted by one and every step
       is wrong.
     - serious
     - The sweep tests PN phases d = -2, -1, 0, +1 and +2 and corrects
       frame_pos by the best d.
     - acq945, acq420; model test of a forced one-symbol error
   * - C2
     - A sample clock 20 ppm off the transmitter's slips the symbol count by
       one in about eleven PN945 frames, after which the loop sees noise.
     - serious
     - Early, on-time and late agreement counts on every header in TRACK move
       frame_pos by one symbol when a neighbour wins.
     - slip; model test of a dropped symbol
   * - C3
     - A capture abandoned by a return to search, or by a channel that stops
       sending, keeps its slot, so after four such events no channel can
       acquire.
     - serious
     - A return to search frees and cancels the slot; a slot whose owner sends
       no pair for about 4,100 cycles is freed (specification 6.6).
     - overflow
   * - C4
     - A register access caught by rst_smp_n leaves the master waiting for
       reg_ack while the port waits for reg_req to fall.
     - moderate
     - A reg_req still high when the clear pass ends is served as a new access.
     - reset_smp
   * - C5
     - A clk_ch reset changes several bits of the Gray write pointer at once;
       seen before the flush request, it makes the read side pop a stale
       entry.
     - serious
     - Synchronized pointers pass two more flip-flops than the flush request.
     - crossing-skew test (``scripts/crossing_skew.sh``), whose synchronizer
       model resolves each bit after two or three edges: 600 resets, no stale
       entry; with the request five edges late it reports stale entries.
       reset_ch and reset_sweep cover the rest, but give both synchronizers
       the same latency
   * - G1
     - Found by sign-off's gate-level run of clock_controllers on run 09's
       final netlist, not by the review: during the scan_clk pulses reg_ack
       and reg_rdata come from chain flip-flops, and after test mode every
       chain flip-flop holds chain data, which the plan did not settle.
     - moderate
     - Specification 9.2 and interface specification section 5: the ports
       carry chain data while test_mode is 1, and both resets are held low
       together for four cycles of each clock before mission traffic. No
       RTL change.
     - clock_controllers, which now applies that sequence and then checks
       every register's reset value, all 32 channels and a 64-pair burst;
       gate-level runs on run 09's and run 10's final netlists

   * - G2
     - Found by the project's comparison of the timing views with the
       routed block, not by the review: release 1.0's Liberty views read
       clock-to-output up to 98.8 ps short of sign-off's timing at SS
       (scan_out[0]) and the input checks up to 20.5 ps optimistic. The
       model writer puts the port net's wire into the output pin's
       capacitance, loses its resistance and leaves out the derates, and the
       comparison read the tables without that capacitance.
     - serious
     - flow/handoff.tcl times every arc again on the routed block with the
       derates, each output at every load of its table with its wire; the
       top applies no derate to the instance (integration notes, section
       2.1). No RTL change.
     - compare-views at SS and FF in ``make signoff`` (worst 0.4 ps), with
       a fault case 6 ps short; run 11
   * - G3
     - Found in the comparison's own log of run 11, not by the review: the
       Liberty views carried only the latest clock-to-output, so a top's
       hold check would read every output 28.5 to 214.6 ps later than the
       block drives it at FF (reg_ack the most).
     - serious
     - flow/handoff.tcl writes an early view per corner with the earliest
       clock-to-output, which the top reads with read_liberty -min
       (integration notes, section 2.1). No RTL change.
     - compare-views of the four views in ``make signoff`` (worst 0.4 ps),
       with a fault case that checks the late view as an early one and
       fails by 214.5 ps; run 12
   * - G4
     - Found by reading the scan_out views of run 13, not by the review:
       scan_out[0] leaves the block with a 404 ps transition at SS under the
       10 fF load, over the cells' 320 ps limit at a receiver at the top.
       The chains are restitched after the clock tree and the tail buffer
       stays where the old chain ended, 83 um east and 53 um south of the
       pin; the flow's constraints set no transition limit on output ports,
       and sign-off's slew check reads cell pins.
     - moderate
     - flow/post_cts.tcl ends each chain on its flop nearest scan_out and
       puts both port buffers at their pins; the flow constraints hold
       every output to 160 ps. Release 1.0.2's layout keeps the miss, and
       the integration notes (section 10) tell the top how to live with
       it. No RTL change.
     - port-slew in ``make signoff``, every output's transition at SS,
       with a fault case that moves a port buffer back to its chain's far
       end; run 14 (trial build): every scan_out at most 111.0 ps
   * - G5
     - Found by classing run 13's hold buffers by cause, not by the review:
       331 of 1,133 delayed macro inputs, because each macro's own clock
       buffer took back the two tree levels that it skipped, and 156 more
       followed from a later capture clock where a chain or a data path
       changed leaf.
     - minor
     - flow/post_cts.tcl taps the macro clocks three levels up and orders
       each chain's leaves nearest first with a penalty for a later
       clock. No RTL change.
     - scripts/hold_causes.tcl on runs 13 and 14: 1,133 hold buffers
       down to 655, 8 of them at macro inputs; setup at SS +38.0 ps
   * - G6
     - Found by sign-off on the trial build of run 14: one placement
       buffer's net of 65 loads routed to 350 ps at SS against the cells'
       320 ps, having read 317 ps on global-route parasitics, so the stage's
       repair left it.
     - serious
     - The global-route stage repairs slew and capacitance with a 15%
       margin (flow/pre_global_route.tcl). An ECO repair of the routed net
       did not finish routing and was withdrawn. No RTL change.
     - sign-off's electrical check: fails on run 14, passes on run 15
       (trial builds)

2 Items left to the implementation
==================================

The review found no fault in the tracking loop's schedule, the state RAM's
cycle use, the header store's read rate, the sweep, the outline, the pin
counts or the port budgets. Four items could not be judged from the plan's
figures; the table gives the figure that later runs measured.

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - item
     - plan
     - measured
     - run
   * - lane cell count
     - about 3,300 cells per lane
     - 4,057 per lane at eight lanes; six lanes chosen, 68,166 cells
       synthesized from the frozen RTL and 66,727 routed (specification
       section 11)
     - 00, 10
   * - SLVT share
     - at most 35% of cells
     - 5.5% of 66,715 cells after routing
     - 10
   * - clock insertion delay
     - at most 350 ps, controller included
     - clk_smp 326.3 ps, clk_ch 181.7 ps at SS after routing, controllers
       included; 407.2 ps for clk_smp before the clock path moved to SLVT
     - 06 to 10
   * - static IR drop
     - at most 3% per rail
     - 1.39% on VDD and 1.49% on VSS with the chip's bumps as sources, after
       the grid was sized from a current budget (specification section 10);
       9.33% and 7.64% with run 09's grid
     - 09, 10

3 Mutants left by release 1.0
=============================

Sign-off's mutant check drew five mutants that release 1.0's bench did not
catch, while both of its bars were met. The table gives what each changes at
the ports and how it is answered now. The proofs are SymbiYosys k-induction
runs under tests/proofs/, each with broken variants that must fail
(``make proofs``).

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - mutant
     - effect at the ports
     - answer
   * - 96, acquisition_control line 214, the turn count loaded outside its
       phase-1 cycle
     - Only when a channel's sweep result is written in the very cycle in
       which its frame_pos 0 pair is decided: the channel still enters TRACK,
       with F(theta,0) + 32768k in place of F(theta,0) + kM.
     - Caught. The acq420 run opens with a sweep race, a PN945 target queued
       behind a PN945 lead with its pair offered on that cycle, and checks
       that CH_FREQ moves by k x 16416 from SWEEP to TRACK with the bench's
       own k. The offer cycle was found in simulation, so an RTL change that
       moves the sweep's end leaves the test passing without the race; the
       run fails if the target is not in SWEEP or is ready late.
   * - 16, clock_gate line 12, lane 3's gate test enable stuck at 1
     - None. Lane 3 is clocked in every cycle, but lane 4 never loads a step
       from it that could differ, and no walk that is not cancelled reads its
       sums while they could differ.
     - Proved unobservable (tests/proofs/, k-induction at depth 20 with
       helper invariants). That a cancelled walk gives no result is argued
       from the RTL, not proved.
   * - 29, regfile_64x64 line 16, the register file's read enable stuck at 1
     - None. The extra reads refresh the read word, which the prefetch stages
       take only after a real read issue at the same address.
     - Proved unobservable (tests/proofs/, two-clock k-induction). A power
       cost only.
   * - 95, header_autocorrelator line 207, the PN420 energy step loaded a
       cycle early
     - None. Its inputs change only at phase-1 edges, so both versions load
       the same value before the sums read it at phase 2.
     - Proved unobservable (tests/proofs/, k-induction with the history
       macros' read data free).
   * - 6, crossing_buffer line 76, a new flush request while the previous
       acknowledge is still seen
     - A second rst_ch_n that starts while the first flush's acknowledge is
       falling reopens the ch\_ port a few cycles earlier or later, and the
       clk_smp side may see one flush more.
     - Not caught. The interface specification (section 5) allows any
       reopening within 40 clk_ch cycles and discards what is offered before
       it, so both behaviours are legal. 640 double-reset trials with
       traffic found no rule broken by either; 62 differed in reopening
       time, samples accepted around it or flush count.
