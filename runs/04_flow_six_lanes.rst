.. ============================================================================
.. 04_flow_six_lanes.rst : six lanes through clock trees and global route
.. ============================================================================

=================================================
Run 04: six lanes through clock trees and routing
=================================================

The six-lane RTL (commit ceb6b34 with the history clear fix) ran through
``make place cts global_route route`` on eight threads, starting at 06:33 on
2026-12-20. Timing is from ``flow/report_timing.tcl`` at each stage, with
placement or global-route parasitics, 5% OCV and the specification's
uncertainty.

==============  =======  ==========  ==========  ==========  ==========  ========
stage           cells    util.       setup SS    hold SS     hold FF     overflow
==============  =======  ==========  ==========  ==========  ==========  ========
synthesis       66,519   52% (plan)
placed          63,996   53.4%       +107.2 ps   +30.4 ps    -12.4 ps
clock trees     70,902   55.4%       +74.4 ps    +31.8 ps    +10.7 ps
global route                         +18.1 ps    +32.3 ps    +15.0 ps    0
==============  =======  ==========  ==========  ==========  ==========  ========

Setup and hold above are func mode (capture gives the same figures); shift at
the clock-tree stage had +346.7 ps of setup and -3.3 ps of hold at SS. Hold
repair after the clock trees added 5,207 buffers, mostly on the fast corner's
short paths into the macros.

The clock trees, each behind its controller, gave these arrivals at the
registers.

=========  ======  ================  ==========
clock      corner  latency           spread
=========  ======  ================  ==========
clk_smp    SS      450.1 to 572.2    122.1 ps
clk_smp    FF      244.7 to 327.3    82.5 ps
clk_ch     SS      284.1 to 328.0    43.9 ps
clk_ch     FF      151.2 to 191.4    40.3 ps
=========  ======  ================  ==========

clk_ch meets both targets. clk_smp, with 7,518 registers and eleven macros
spread over the whole core, misses the 80 ps skew and the 350 ps insertion
delay at SS. Both stand in ``signoff/pending``; a shallower tree with a spine
along the north band and the macros' clock pins balanced against the registers
is the next attempt.

Global route used 14.8% of the routing resources (M2 and M3 about 30%) with no
overflow, 497 mm of wire and 71,341 nets. Detailed routing had 17,219,
1,909 and 1,181 violations after its first three iterations (27, 31 and 14
minutes on eight threads) and was then stopped to keep to the session's time;
it needs one uninterrupted run of over an hour, then ``make final``.

The worst setup path after the clock trees (func, SS) runs from the forwarding
select through the acquisition state's next-value logic; the first 280 ps are
the select's fanout to 83 loads through three buffers.

.. code-block:: text

   Startpoint: pipeline.forward$_DFFE_PP_ (clk_smp)
   Endpoint:   pipeline.acquisition.turns_shifted[13]$_DFFE_PP_ (clk_smp)
                         507.0  507.0   clock network delay (propagated)
      4   3.3  53.5  78.8  585.8 ^ pipeline.forward$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     15  23.1  55.1  34.3  620.1 ^ place7873/Y (BUFx6f_ASAP7_75t_L)
     22  25.5  75.4  72.3  692.4 ^ place7870/Y (BUFx5_ASAP7_75t_L)
     46  31.9  87.7  95.6  788.0 ^ place7869/Y (BUFx5_ASAP7_75t_L)
     ...
                              1360.4   data arrival time
                        424.2 1457.6   clock network delay (propagated)
                         74.4          slack (MET)

The capture clock arrives 82.8 ps earlier than the launch clock on this path,
which is part of the clk_smp spread above.
