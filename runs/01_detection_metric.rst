.. ============================================================================
.. 01_detection_metric.rst : peak metric and phase hypotheses
.. ============================================================================

=================================================
Run 01: detection spread with the reference model
=================================================

The reference model's first self-checks (``model/test_model.py``) showed the
frame-start detector missing the last header symbol by two or more symbols in
10 to 45% of headers, more than the sweep's three PN phase hypotheses could
correct. Forty headers per point were run through the model's detector, each
with its own random body data, at amplitude 2500 and the reset quantizer
threshold of 1024.

Cause. With ternary samples, the product of a body symbol that enters the
window and a header symbol is random. Its component orthogonal to the
correlation adds to abs(C_i) + abs(C_q) as much as the aligned product it replaces
takes away, so the L1 metric often ties with or beats the true peak one or two
symbols later. The squared magnitude grows only in second order with an
orthogonal component.

The table gives the detection offset in symbols (count of 40 headers) for the
two metrics.

===========  =========  ==================================  ==================================
mode         offset     L1 metric                           squared magnitude
===========  =========  ==================================  ==================================
PN945        0 Hz       0: 4, +1: 18, +2: 14, +3: 3, +5: 1  0: 25, +1: 11, +2: 3, +4: 1
PN945        151 kHz    -2..+3, 21 at 0                     -2..+2, 26 at 0
PN420        0 Hz       0: 15, +1: 14, +2: 5, +3..+5: 6     0: 36, +1: 3, +2: 1
PN420        151 kHz    0: 35, +1: 3, +2: 2                 -3..+2, 33 at 0
===========  =========  ==================================  ==================================

Fix. The peak comparison uses C_i² + C_q², while the pass test keeps the L1
form, and the sweep tests five PN phases (d from -2 to +2) instead of three.
With both, the model's test ``test_detection_spread_on_random_bodies`` finds
at most one header in twenty outside two symbols, and that header fails its
judgements and returns to search. The cost is two multipliers of 11 bits per
detector and 5/3 of the sweep time (20,900 cycles for PN945 with six lanes).

Not checked: noise levels other than the cases' (standard deviation 40), and
multipath.
