======================
Worst frame at 60 Hz
======================

.. ----------------------------------------------------------------------
.. worst-frame-60hz.rst   credit limit of the 148.5 MHz grade
.. ----------------------------------------------------------------------

1 Cause
=======

The grade ``venc_148`` keeps the reset credit of 105,200 and every decision
of the rate controller. The worst-frame script counted pass cycles only, and
its longest pattern spends the credit at the start of the frame. At the
grade's clock ratio the input sets the pace, so pass cycles do not decide the
frame. A frame that earns credit over 1,836 plain slices and spends it in the
last 204, every macroblock re-encoded in full and then in fallback, was not
priced at all.

The script now times the frame at 60 Hz (``--grade 148``): the input FIFO,
the bank fill at 1,024 beats in 1,141 cycles with the DCT taking a beat a
cycle while a bank is free, the restart of the quantizer at each slice start
and the output FIFO with ``out_ready`` high. It adds patterns that spend the
credit in the last slices, priced at the count of slices that the credit
pays for and two counts on each side. ``--check-credit N`` exits 1 unless
every pattern fits at credit ``N``. The rules and the margin are in the
specification, section 16.4.

2 Runs
======

The 60 Hz report, on the working tree, took 34.6 s of one core:

.. code-block:: text

   $ python3 model/worst_frame.py --grade 148
   120 x 68 macroblocks at 60 Hz, 1 lane, core_clk 148.5 MHz, frame 2475000 cycles
   input 1024 beats in 1141 cycles, 2327640 cycles a frame at full rate, 147360 to spare
   input FIFO 256 words, fill latency 53, restart 7, resume 5, out_ready high
   ...
   credit 105200
   budget  pattern                                     passes      frame  hold-off    waits  re-encodes  missed  verdict
      256  texture in every macroblock                2373680    2430891    102079    56010         400     400  fits
      256  texture in the last 204 slices             2372928    2537533    206425   163404         816     816  FAILS
      256  texture in the last 205 slices             2373514    2538030    207448   163315         818     818  FAILS
      256  marginal in the last 217 slices            2373620    2537068    206824   162247         865       0  FAILS
      256  texture in every fourth, last 818 slices   2373484    2483443    154003   108758         818     818  FAILS
   worst: texture in the last 205 slices, 2538030 cycles (-63030 to spare), hold-off 207448 of 147360
   slice starts delayed by the output FIFO: 0
   ...
   credit 28000
      256  texture in the last 204 slices             2296395    2462838    134026   165242         525     525  fits
      256  texture in the last 135 slices             2296200    2466946    135838   169545         540     540  fits
      256  marginal in the last 143 slices            2296268    2466302    135562   168833         571       0  fits
   worst: texture in the last 135 slices, 2466946 cycles (+8054 to spare), hold-off 135838 of 147360
   slice starts delayed by the output FIFO: 0

   largest credit that fits: 36615
   largest credit that fits with 7368 cycles to spare: 28568
   credit at 60 Hz 28000, 8615 under the largest that fits
   full re-encodes a frame at most: (28000 + 15 x 8160) / 263 = 571 (7.0%), at 50 Hz (105200 + 15 x 8160) / 263 = 865 (10.6%)

The check was run at both credits, and the model self-test, which now runs
the same two checks and the 50 Hz report, passed in 8.2 s:

.. code-block:: text

   $ python3 model/worst_frame.py --grade 148 --check-credit 28000      exit 0
   $ python3 model/worst_frame.py --grade 148 --check-credit 105200     exit 1
   worst_frame: texture in the last 204 slices does not fit the 60 Hz frame at credit 105200
   worst_frame: texture in the last 205 slices does not fit the 60 Hz frame at credit 105200
   worst_frame: marginal in the last 217 slices does not fit the 60 Hz frame at credit 105200
   worst_frame: texture in every fourth, last 818 slices does not fit the 60 Hz frame at credit 105200
   $ python3 model/test_model.py
   60 Hz check at credit 28000: exit 0
   60 Hz check at credit 105200: exit 1
   model self-test passed

The 50 Hz report (``python3 model/worst_frame.py``) gives output identical,
byte for byte, to that of the script before the change, so the figures of
specification section 14.2 stand.

3 Figures
=========

The table below gives the frame of the design review (1,836 plain slices,
then texture in the last 204) and the longest frame at each credit, before
and after the limit.

====================================  ===========  =========  ========  =======
Frame                                 Credit       Frame      Hold-off  Verdict
====================================  ===========  =========  ========  =======
last 204 slices in texture            105,200      2,537,533  206,425   fails
last 205 slices in texture (longest)  105,200      2,538,030  207,448   fails
last 204 slices in texture            28,000       2,462,838  134,026   fits
last 135 slices in texture (longest)  28,000       2,466,946  135,838   fits
====================================  ===========  =========  ========  =======

The frame has 2,475,000 cycles and the hold-off may reach 147,360. The
figures decide that the reset credit is not safe at 60 Hz and that the
grade's credit is at most 28,000, set by a configuration packet before the
first start of frame after power-up and after every ``core_rst_n``. The
largest credit that fits is 36,615, and the limit keeps 5% of the slack
(7,368 cycles) as a margin. The cost is re-encode room, at most 571 full
re-encodes a frame (7.0%) against 865 (10.6%) at 50 Hz, and with one
marginal macroblock in ten, 556 of the 816 are re-encoded and 260 go to
fallback.

Two checks were run from a scratch script and are not part of the
repository. Pricing every count of late slices from 1 to 399 for the two
patterns late in every macroblock, and every third count from 100 to 1,198
for the third, found no frame longer than the script's window gives, at
28,000 (135 slices) and at 105,200 (205). Doubling each counted latency
alone on the longest frame at 28,000 added 53 cycles (fill), 7 (restart),
0 (resume) and 0 (close), and doubling all four added 60. The new self-test
check was seen to fail once, against a copy of the script in which the
quantizer never waits for a bank, where the check at 105,200 exited 0.

4 Not covered
=============

* The script has not been compared with a simulation at the grade's clock
  ratio. The grade's RTL was not yet written when the script ran, and the
  testbench does not time passes at 6.734 ns. Its latencies are counted from the RTL of release 1.4
  with the grade's two-cycle read slot.
* Lengths are synthetic, and the step is not followed, so a re-encode step
  always exists. Content that follows the step rules takes no more
  re-encodes than the script gives, and the script cannot say how much
  less.
* Time is continuous rather than clocked, the DCT's own storage is left out,
  and ``out_ready`` is held high. A link that holds ``out_ready`` low, or a
  ``mem_clk`` slower than 7.5 ns, is not priced.
