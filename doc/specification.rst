==========================================
Houlton-VENC encoder block: specification
==========================================

.. ----------------------------------------------------------------------
.. specification.rst   block specification of venc
.. ----------------------------------------------------------------------

1 Design
========

Houlton-VENC (block ``venc``) is a constant-bitrate 4:2:2 DCT intermediate-codec
encoder for 1080p50 10-bit video in IHP SG13G2. It takes samples in macroblock
order on a 32-bit valid/ready stream at ``mem_clk``, transforms and quantizes
them at ``core_clk`` (118.8 MHz), and sends fixed-size slices of four
macroblocks on a 32-bit valid/ready stream at ``tx_clk``. A 1080p frame is
120 x 68 macroblocks (8,160), or 2,040 slices.

Every full macroblock pass takes 256 cycles of two coefficients and a loop of
7 cycles, so 263 cycles. A frame needs 2,146,080 of the 2,376,000 ``core_clk``
cycles in 20 ms, which leaves 229,920 cycles for re-encoding.

The block is flat. With one trial lane it holds 35,764 logic cells and six
SRAM macros in release 1.5 (run rel12), counted as the sign-off size check
counts them (buffers and tie cells left out). That is 12% over the 32,000
cells that the requirements estimate, because the DCT's double-buffered
flop transpose and the two configuration copies with their quantizer
matrices hold 10,054 flops, more than the estimate allows for (run record
"One-lane rate control and the register names"). The RTL is frozen at commit ``44a82ad``, which holds the
one-lane rate control, and later RTL changes need a reason from a report, a
review finding or a failing test.

2 Units
=======

The data passes through the units in the order of the table below.

====================  =====================  ==========  ======================================================
Unit                  Module                 Clock       Function
====================  =====================  ==========  ======================================================
Input FIFO            ``venc_in_fifo``       mem, core   two-port 256x32 macro, Gray pointers, flush handshake
Parser                ``venc_parse``         core        control words, frame counting, pending configuration
DCT                   ``venc_dct``           core        level shift, row pass, flop transpose, column pass
Slice buffer          ``venc_slice_buf``     core        four single-port 512x32 macros in two banks
Quantizer             ``venc_quant``         core        weight lookup, one quantizer per lane
Trial lanes           ``venc_lane``          core        code length and staging backlog at each lane's step
Rate controller       ``venc_rate``          core        slice accounting, step choice, re-encode and fallback
Coder                 ``venc_vlc``           core        pair codes, DC prediction
Packer                ``venc_pack``          core        accumulator, 32-word staging buffer, slice header
Output FIFO           ``venc_out_fifo``      core, tx    two-port 512x32 macro, closed-slice count, padding
====================  =====================  ==========  ======================================================

The parameter ``TRIAL_LANES`` (1 to 3) sets the number of trial lanes. Lane 0
prices every full pass and drives the coder, and each further lane prices a
coarser step in the same pass. The block is built with one lane, the count
nearest the planned size (section 1): a macroblock that misses its budget
is re-encoded once in full one stride coarser, at ``min(q + stride, q_max)``,
which lane 0 prices in its own pass, and goes to fallback only if that pass misses too (section
7.3). Two or three lanes price the coarser steps in the first pass, so that a
re-encode is made only at a step that is known to fit; those values stay
synthesizable.

3 Input stream
==============

3.1 Beats
---------

Each beat on ``in_data`` is a sample word or a control word, as bit 31 says.
The table below gives the fields of a sample word.

==========  ============================================================
Bits        Field
==========  ============================================================
31          0
25:16       second sample (10 bits, unsigned)
9:0         first sample (10 bits, unsigned)
30:26       ignored
15:10       ignored
==========  ============================================================

A control word has bit 31 set and its type in bits 30:24. Type 0x01 is a start
of frame and type 0x02 opens a configuration packet. The other bits of a start
of frame are ignored. A control word of any other type is dropped and reported
on ``stat_overflow``, except type 0x03, which is the fill word of section
3.6.

3.2 Sample order
----------------

A macroblock holds 512 samples in 256 beats. It is sent as eight 8x8 blocks in
the order below, and each block in raster order, two horizontally adjacent
samples a beat, the left one as the first sample.

=======  ==========================================
Block    Content
=======  ==========================================
0        Y, top left
1        Y, top right
2        Y, bottom left
3        Y, bottom right
4        Cb, top
5        Cb, bottom
6        Cr, top
7        Cr, bottom
=======  ==========================================

Macroblocks are sent in raster order within the frame. A frame holds
``width_mb x height_mb`` macroblocks after its start of frame.

3.3 Configuration packet
------------------------

A configuration packet is 36 words: the header word and 35 payload words. The
payload words are taken as they come, whatever their bit 31. The table below
gives the payload.

=======  ========  ================  ===================================================
Word     Bits      Field             Legal values
=======  ========  ================  ===================================================
1        7:0       ``width_mb``      4 to 252, a multiple of 4
1        15:8      ``height_mb``     1 to 255
1        24:16     ``budget_words``  12 to 256 (slice budget in 32-bit words, header
                                     included)
2        4:0       ``q_min``         0 to 31
2        9:5       ``q_max``         ``q_min`` to 31
2        14:10     ``q_start``       any (clamped to ``q_min`` .. ``q_max``)
2        16:15     ``stride``        1 to 3
3        17:0      ``credit``        0 to 107,520 (re-encode credit in cycles)
4-19     all       luma matrix       entry ``4(w-4)+k`` in bits ``8k+7:8k``
20-35    all       chroma matrix     entry ``4(w-20)+k`` in bits ``8k+7:8k``
=======  ========  ================  ===================================================

Bits not listed are ignored. Matrix entries are in zigzag order and each is an
unsigned 8-bit multiplier, 64 being unity. A packet with any field outside its
legal values is dropped whole and reported on ``stat_overflow``, and the
previous pending configuration stays. A byte budget of 1,024 is 256 words.

The configuration after ``core_rst_n`` is given in the table below.

==================  =========
Field               Value
==================  =========
``width_mb``        120
``height_mb``       68
``budget_words``    256
``q_min``           0
``q_max``           31
``q_start``         8
``stride``          2
``credit``          105,200
matrices            64 in every entry
==================  =========

3.4 Configuration timing
------------------------

The configuration is held in three copies. A packet is written into the
pending copy as soon as it is whole and legal. At each start of frame the
parser copies the pending copy into the frame copy and takes the frame size
from it. The quantizer, lanes, rate controller, coder and packer copy the frame
copy into their active copy, in one cycle, when they start the first slice of
that frame. A frame therefore uses the configuration that was pending when its
start of frame was parsed, and no pass, decision or header of a frame reads a
value of another frame's configuration. A packet after a start of frame applies
to the next frame.

The frame copy of a frame is untaken from its start of frame until the back
end starts the frame's first slice. A start of frame that reaches the parser
while the frame copy is untaken and the current frame has already passed its
first 1,024 sample beats is held at the head of the input FIFO until the copy
is taken. That slice is then complete and the back end will start it, so the
wait depends only on data ahead of the start of frame and cannot deadlock. A
frame that is dropped before its first 1,024 beats has no complete slice, and
its frame copy is simply overwritten by the next start of frame. After reset
the frame copy holds the reset configuration and is taken.

3.5 Frame counting and dropped frames
-------------------------------------

Sample words before the first start of frame, or after the last sample of a
frame and before the next start of frame, are dropped without a report. A
start of frame that arrives before the last sample of the current frame drops
that frame, even when none of its samples has arrived, and is reported on
``stat_overflow``. A control word of unknown type inside a frame is dropped and
reported, and the frame goes on. A fill word inside a frame is dropped in the
same way without a report (section 3.6). A reset of ``mem_clk`` alone also
drops the frame in progress.

When a frame is dropped, the DCT discards its partial macroblock and the slice
it was filling. The slices that it has already written whole into the slice
buffer are coded and sent as usual, with the dropped frame's configuration,
step and credit, and its slice 0 carries the first-slice flag. Whether the DCT
has written the last slice whose beats all arrived depends on the lag of the
pipeline and the back end, so the interface specification (section 2.3)
leaves it free whether that slice is sent. The dropped frame gives no
``stat_frame_done`` pulse, and the back end starts the next frame's state
(slice count, step, credit, configuration) at that frame's first slice.

3.6 Fill word
-------------

A fill word has bit 31 set and type 0x03 in bits 30:24, and bits 23:0 are
ignored. The parser drops it without a report wherever it takes one outside a
packet: before the first start of frame, between frames, right after a start
of frame and between the samples of a frame, which then goes on. Every other
unknown type gives one pulse, and the 35 words after a packet header are
payload whatever their bits, so a payload word with the fill type is taken as
payload.

A fill word takes one beat of the input stream and one entry of the input FIFO
like any other word, and the parser takes it in one ``core_clk`` cycle. A run
of fill words therefore passes the parser at one word a cycle, and a fill word
between the samples of a frame takes a parser cycle that the samples behind it
would otherwise have used. A start of frame that waits at the head of the FIFO
holds the fill words behind it, as it holds samples.

In the RTL the fill word is one term of the parser's overflow condition, which
leaves out the pop of an unknown type when that type is ``TYPE_FILL``
(``venc_pkg``).

4 Transform
===========

4.1 Level shift and row pass
----------------------------

Each sample ``x`` becomes ``s = x - 512``. The row pass computes for each row
of a block and each horizontal frequency ``u``

.. code-block:: text

   r[u] = (sum over n of s[n] * K[u][n] + 512) >> 10

where ``>>`` is an arithmetic shift (a floor division). ``|r|`` is at most 5,792.

4.2 Column pass
---------------

The column pass computes for each vertical frequency ``v`` and column ``u``

.. code-block:: text

   X[v][u] = (sum over m of r[m][u] * K[v][m] + 8192) >> 14

``X`` is at most 4,096 in magnitude. The coefficient at position ``8v + u``
is ``X[v][u]``.

4.3 Constants
-------------

``K[u][n] = round(4096 * c(u)/2 * cos((2n+1) u pi / 16))`` with
``c(0) = 1/sqrt(2)`` and ``c(u) = 1`` otherwise. The table below lists them.

===  ======  ======  ======  ======  ======  ======  ======  ======
u    n=0     1       2       3       4       5       6       7
===  ======  ======  ======  ======  ======  ======  ======  ======
0    1448    1448    1448    1448    1448    1448    1448    1448
1    2009    1703    1138    400     -400    -1138   -1703   -2009
2    1892    784     -784    -1892   -1892   -784    784     1892
3    1703    -400    -2009   -1138   1138    2009    400     -1703
4    1448    -1448   -1448   1448    1448    -1448   -1448   1448
5    1138    -2009   400     1703    -1703   -400    2009    -1138
6    784     -1892   1892    -784    -784    1892    -1892   784
7    400     -1138   1703    -2009   2009    -1703   1138    -400
===  ======  ======  ======  ======  ======  ======  ======  ======

Because ``K[u][7-n] = (-1)^u K[u][n]`` exactly, a butterfly gives the same
integer sums.

4.4 Zigzag pairs
----------------

Coefficients are taken in the zigzag order below (position ``8v + u`` for
zigzag index 0 to 63).

.. code-block:: text

   0  1  8 16  9  2  3 10 17 24 32 25 18 11  4  5
  12 19 26 33 40 48 41 34 27 20 13  6  7 14 21 28
  35 42 49 56 57 50 43 36 29 22 15 23 30 37 44 51
  58 59 52 45 38 31 39 46 53 60 61 54 47 55 62 63

Pair ``p`` (0 to 31) of a block holds zigzag indices ``2p`` and ``2p+1``. A
slice-buffer word holds one pair, index ``2p`` in bits 15:0 and ``2p+1`` in
bits 31:16, each as a signed 16-bit value.

5 Slice buffer
==============

The slice buffer has two banks, each of two single-port 512x32 macros. A slice
of four macroblocks fills one bank. Macroblocks 0 and 2 of a slice lie in the
bank's first macro and macroblocks 1 and 3 in the second, at word
``256 * (j >> 1) + 32 * b + p`` for macroblock ``j``, block ``b`` and pair
``p``. Bank 0 is the north pair of macros and bank 1 the south pair.

The DCT writes one bank while the quantizer reads the other. The banks swap
when the quantizer has closed its slice and the DCT has filled the other bank.
The DCT stalls the input while neither bank is free. Each full bank carries
the flags first slice of frame and last slice of frame.

Each macro's read data is captured in a register beside its pins, with no
logic in front of it, because the macro's clock-to-output at the slow corner
(6.81 ns) leaves no room for selection in the same cycle. Bank and macro
selection follow that register, so read data reaches the quantizer two cycles
after the read.

Each macro sits behind the single-port wrapper ``venc_sram_1p``, which drives
the macro's ``A_REN`` low during a write. The wrapper's ``read_data`` takes
the addressed word at the clock edge of a read (``enable`` high, ``write``
low) and keeps it through idle cycles and writes, because the macro writes
through to ``A_DOUT`` only when ``A_REN`` is high. An assertion in the wrapper
holds ``read_data`` unchanged after every write.

The rate controller reads the first two words of the next pass speculatively,
at loop cycles 5 and 6 (section 7.1), from both candidates: the current
macroblock (for a re-encode) and the next one, which lies in the other macro of
the bank. Where the next macroblock is the first of the next slice, it lies in
macro 0 of the other bank, and its reads are issued only when the other bank
is full, because the DCT may still be writing that macro. Otherwise the
quantizer waits for the swap. The slice buffer shows the written bank's
first-slice flag with its full flag, so a frame's first slice can start
without a wait.

6 Quantizer and codes
=====================

6.1 Steps and levels
--------------------

A step index ``q`` (0 to 31) has the step size ``q + 1`` and the reciprocal
``R[q] = floor(65536 / (q + 1))``. A coefficient ``c`` at zigzag index ``z``
of a block is quantized with the matrix entry ``m = M[z]`` (luma matrix for
blocks 0 to 3, chroma matrix for blocks 4 to 7) as

.. code-block:: text

   level = sign(c) * min(((|c| * m) * R[q] + 2^21) >> 22, 2047)

A level therefore lies in -2047 to 2047.

6.2 Signed Exp-Golomb code
--------------------------

A signed value ``x`` is mapped to ``k = 2x - 1`` for ``x > 0`` and ``k = -2x``
otherwise. ``k`` is sent as ``M`` zeros followed by ``k + 1`` in ``M + 1``
bits, most significant first, where ``M = floor(log2(k + 1))``. Its length is
``se_len(x) = 2M + 1``.

6.3 Macroblock syntax
---------------------

Every macroblock starts with a 6-bit header: a mode bit (0 full, 1 fallback)
and the 5-bit step ``q`` (zero in a fallback macroblock).

In a full macroblock each block is coded as 32 pair codes. Pair 0 is
``se(dc_level - pred) se(a1)``, where ``dc_level`` is the level of zigzag index
0, ``a1`` that of index 1, and ``pred`` the DC predictor of the block's
component (Y for blocks 0 to 3, Cb for 4 and 5, Cr for 6 and 7). The predictor
then takes ``dc_level``. Pair ``p`` of 1 to 31, with levels ``a`` and ``b``,
is ``0`` when both are zero and ``1 se(a) se(b)`` otherwise. The macroblock
header is sent in the same cycle as pair 0 of block 0.

In a fallback macroblock each block is coded as its DC alone, as the 10-bit
two's complement value ``clamp((X[0][0] + 4) >> 3, -512, 511)`` of the raw
coefficient. A fallback macroblock is therefore always 86 bits long, and leaves
the predictors unchanged.

All three predictors are zero at the start of each slice.

6.4 Code lengths
----------------

The longest pair code is pair 0 of block 0 with its header: 6 + 25 + 23 = 54
bits. A pair code of 1 to 31 is at most 47 bits. The shortest full macroblock
is 6 + 8 x 33 = 270 bits.

7 Rate control
==============

7.1 Pass timing
---------------

A pass reads ``P`` words from the slice buffer, one a cycle: 256 for a full
pass and the 8 pair-0 words for a fallback pass. The next pass's first pair
enters the quantizer 7 cycles after the last pair of the current one, so a pass
takes ``P + 7`` cycles (263 or 15). These are pipeline cycles. The quantizer
waits between passes only at a slice start, for a full bank or for room in the
output FIFO (section 8.3); such wait cycles are not pipeline cycles.

The table below gives the loop from the last pair of a pass entering the
quantizer (cycle 0) to the first pair of the next pass (cycle 8).

=======  ===============================================================
Cycle    Stage
=======  ===============================================================
-3       last read of the pass issued
-2       read data captured beside the macro pins
-1       bank and macro selected, weight looked up
0        weight multiply
1, 2     reciprocal multiply
3        levels to the lanes and the coder
4        code length of the pair in each lane
5        macroblock length and peak backlog of each lane, fit test,
         word 0 of both candidates read
6        decision (commit, re-encode, next step), word 1 of both
         candidates read, configuration taken at a frame's first slice
7        decision to the coder, bank swap at a slice end, reciprocals of
         the next steps loaded, word 2 read
8        first pair of the next pass enters the quantizer
=======  ===============================================================

7.2 Staging backlog
-------------------

The packer moves completed 32-bit words into a staging buffer of 32 words,
which drains one word a cycle into the output FIFO. Each lane prices the
backlog that the pass would build, by the recurrence below over the pass's
pipeline cycles ``t = 0 .. P+6``, where ``L_t`` is the code length of the pair
entering at cycle ``t`` (0 in the last 7 cycles).

.. code-block:: text

   n_t     = (a_t + L_t) >> 5          words completed
   a_t+1   = (a_t + L_t) & 31          bits left in the accumulator
   d_t     = 1 if c_t + s_t > 0        drained word, committed words first
   c, s    : committed and speculative words waiting
   s_t+1   = s_t + n_t - (d_t if c_t = 0)
   c_t+1   = c_t - (d_t if c_t > 0)
   peak    = max over t of c_t+1 + s_t+1

``a`` and ``c`` at the start of a pass are the committed values. At a commit,
``c`` takes ``c + s`` and ``s`` is cleared. A commit that closes a slice also
adds to ``c`` the padded last word (when ``a > 0``) and the header word, and
clears ``a``. At a re-encode or a fallback pass after a rejected pass, ``s`` is
cleared and ``a`` returns to its committed value, while ``c`` keeps the value
that the rejected pass left, since committed words drain in every pipeline
cycle. All three are zero after ``core_rst_n``, and carry over slices
and frames. They change only in pipeline cycles. A lane fits only when its peak is at most
30 words, which leaves two entries for the words that close a slice.

The real staging buffer drains during wait cycles too, so it never holds more
words than the priced backlog.

7.3 Decisions
-------------

For macroblock ``j`` (0 to 3) of a slice with budget ``B`` words, the code
room is ``A = 32 (B - 1)`` bits and ``C`` is the committed code length of the
slice. Lane ``k`` (0 to ``TRIAL_LANES - 1``) prices the pass at step
``q_k = min(q + k * stride, q_max)``, and fits when

.. code-block:: text

   C + L_k + 86 (3 - j) <= A   and   peak_k <= 30

A pass is a first pass, the macroblock's first full pass at the step ``q``
carried over from the last macroblock, or a re-encode, a second full pass of
the same macroblock at a coarser step. Lane 0 prices every full pass and drives
the coder. After a first pass at step ``q``:

1. If lane 0 fits, the macroblock is committed.
2. Otherwise, if the credit holds at least 263 and a re-encode step exists,
   the macroblock is re-encoded in full at that step, and 263 is taken from the
   credit. With one lane the re-encode step is ``min(q + stride, q_max)``, and
   it exists when ``q < q_max``. With two or more lanes it is the step of the
   lowest lane ``k >= 1`` that fits, and it exists only when such a lane fits.
3. Otherwise the macroblock is re-encoded in fallback.

After a re-encode, lane 0 has priced the pass at the re-encode step:

4. If lane 0 fits, the macroblock is committed.
5. Otherwise the macroblock is re-encoded in fallback. A macroblock is
   re-encoded in full at most once.

With two or more lanes, lane 0 of a re-encode prices the same step, from the
same slice-buffer words, as the lane that fitted, and starts with no more
committed words waiting than that lane did. A peak never rises when the
starting backlog falls, so case 5 arises only with one lane. Every fallback pass is committed. A
macroblock whose room ``A - C - 86 (3 - j)`` is under 270 bits is coded in
fallback from the start, and so is never re-encoded in full.

A rejected pass, a first pass or a re-encode, leaves the committed code
length ``C``, the committed accumulator bits and the DC predictors as they
were before the macroblock. The committed staging words keep draining through
it (section 7.2), so the next pass starts with ``a`` at its committed value,
``s`` at zero and ``c`` as the rejected pass left it. No pass, rejected or
committed, writes at or past the slice's first address plus its budget
(section 8.2). A coarser step can lengthen a macroblock, because its DC
differences to predictors left at a finer step can grow, so a one-lane
re-encode can miss by more than its first pass did.

The credit starts each frame at the configured value, and every macroblock
committed without a fallback pass adds 15, up to 262,143. The test for at least
263 uses the credit before the macroblock's own 15. A re-encode that is
committed takes 263 and then earns 15; a re-encode followed by a fallback pass
takes 263 and earns nothing. The worst frame is then at most
``263 N + 15 N + credit`` cycles for ``N`` macroblocks (section 14.2), which is
2,373,680 of 2,376,000 for a 1080p frame at the reset credit.

7.4 Step choice
---------------

The step starts each frame at ``q_start`` clamped to ``q_min .. q_max``, and
carries over between slices. After a committed full macroblock of length ``L`` (header
included) coded at step ``q`` (the lane's step after a full re-encode), with the target ``T = 8 (B - 1)`` and band
``W = 2 (B - 1)``, the next step is ``q + 1`` if ``L > T + W``, ``q - 1`` if
``L < T - W``, and ``q`` otherwise, clamped to ``q_min .. q_max``. After a
fallback macroblock the next step is ``min(q + stride, q_max)``, where ``q``
is the step that the macroblock was first priced at, or the current step for a
macroblock coded in fallback from the start. With one lane, a macroblock whose
re-encode missed therefore leaves the next macroblock at its re-encode step.

8 Output stream
===============

8.1 Slice
---------

A slice is sent as exactly ``budget_words`` words: a header word, the code
words, and zero words up to the budget. Codes are packed most significant bit
first, starting at bit 31 of the first code word, and the last code word is
padded with zeros. The table below gives the header.

======  ========================================================
Bits    Field
======  ========================================================
31      first slice of a frame
30:18   slice number within the frame, modulo 8,192
17:9    ``budget_words``
8:0     code words (not counting the header)
======  ========================================================

8.2 Packer
----------

The packer's accumulator holds the bits left over from the last word (at most
31) plus one pair code (at most 54), 85 bits in all, and moves up to two words
a cycle into the staging buffer. Committed words drain to their own addresses.
At a re-encode the packer discards only the rejected pass's words, restores the
committed partial word, and restarts after the last committed bit. No write
passes the slice's first address plus its budget. A second word of a cycle
that finds the staging buffer full is dropped. The buffer fills only in a
pass whose priced peak is above 30 words, and such a pass is rejected, so
only its own speculative words are lost, while the committed words ahead of
them drain as usual.

When a slice closes, the packer pads its last word, appends the header word,
which is written to the slice's first address, and then increments a count of
closed slices, which crosses to ``tx_clk`` in Gray code one step at a time. In
the FIFO a slice occupies its header and its code words only.

8.3 Output FIFO
---------------

A slice starts only when the output FIFO has room for 256 words. The read side
takes each slice's length from its header, sends the header and the code words,
and then sends zero words up to the budget, so padding costs no write cycles.
``out_ready`` enables a two-word skid buffer in front of the output register,
so the stream moves a word every ``tx_clk`` cycle while ``out_ready`` is high.

A word read from the macro passes a flight register on its way to the skid
buffer. The read side reads the next slice's header as soon as the skid
buffer has room, so while the link stalls, one or two words of the slice
on the port can stand in the output register and the skid buffer ahead of a
header that has been read but not offered. Every word in the flight register
and the skid buffer therefore carries a flag that marks a header. When the
core resets, a flagged header is dropped with the words behind it, and its
slice is flushed like the other closed slices. Only the slice whose header
has reached the output register is completed with zero words.

9 Status
========

``stat_frame_done`` is high for one ``core_clk`` cycle when the closed-slice
count of a frame's last slice increments. ``stat_overflow`` is high for one
``core_clk`` cycle for each event in the table below.

==============================================================  ==========
Event                                                           Pulses
==============================================================  ==========
packet dropped for a field outside its legal values             one
control word of type 0x00 or 0x04 to 0x7F, outside a packet     one
control word of type 0x03 (fill word), outside a packet         none
start of frame before the current frame's last sample           one
frame or packet cut by a ``mem_clk`` reset                      one
==============================================================  ==========

A ``mem_clk`` reset that cuts both a frame and a packet gives a single pulse.

10 Clocks, resets and modes
===========================

The table below lists the clocks.

============  ==================  ===========  ========================
Clock         Period              Setup unc.   Domain
============  ==================  ===========  ========================
``core_clk``  8.417 ns            0.25 ns      main
``mem_clk``   7.5 ns              0.22 ns      input FIFO write side
``tx_clk``    13.468 ns           0.40 ns      output FIFO read side
``scan_clk``  40 ns               1.0 ns       scan shift and capture
============  ==================  ===========  ========================

Hold uncertainty is 50 ps on every clock. The three functional clocks are
mutually asynchronous.

Each domain has its own active-low reset (``core_rst_n``, ``mem_rst_n``,
``tx_rst_n``). A domain's raw reset is synchronized into its own clock as a
reset request, which stops the domain's own port at once. The request is
synchronized into each neighbouring domain, which stops its port and flushes
its side of the shared FIFO on its own clock edge and acknowledges. The
domain's internal reset asserts once every neighbour has acknowledged, and
releases when the raw reset's release has passed the domain's synchronizer.
A neighbour ends its flush once it sees the request drop, and the domain's own
port resumes after the neighbours' acknowledges have dropped. The interface
specification (section 6.5) gives the bounds of each step in clock edges and
the spacing that a raw reset must keep before it is asserted again. No logic
changes state in one domain on the edge of another domain's clock or reset,
and no port accepts a transfer while the logic behind it, on either side of a
FIFO, is in reset or flushing. All three clocks must run while any reset is
used, and all three raw resets must be asserted together at power-up.

========================  ===========================================================
Reset alone               Effect
========================  ===========================================================
``mem_rst_n``             input FIFO flushed, frame in progress dropped (section 3.5)
``tx_rst_n``              output FIFO flushed, output resumed with the first slice
                          of a frame (interface specification, section 6.5)
``core_rst_n``            both FIFOs flushed, configuration to reset values; a slice
                          being sent on ``out_data`` is completed with zero words
========================  ===========================================================

In mode ``shift``, ``scan_mode`` switches a clock multiplexer beside each
functional clock port to ``scan_clk``, ``scan_en`` opens every clock gate, and
the reset synchronizers are bypassed. There are ten chains: chain 0 in
``mem_clk``, chains 1 to 8 in ``core_clk`` and chain 9 in ``tx_clk``.

In mode ``capture``, ``scan_mode`` stays high and ``scan_en`` is low, so every
flop takes its functional input, every clock gate follows its own enable and
all three domains, the SRAM macros included, run on ``scan_clk``. The raw
resets are held released. Paths that cross domains in ``func``, into the
synchronizers' first stages and on both sides of the two-port FIFOs, are
then single-clock paths, and capture times them at the tester's 8 ns on each
side. The scan document gives the protocol.

Hold repair before routing keeps a margin of 0.10 ns in ``func`` and
``capture`` and 0.05 ns in ``shift``, and the routed ECO keeps 0.10 ns in
every mode. Routing and sign-off extraction took 0.087 ns from the worst
functional hold path of the first release run (+0.050 ns before routing,
-0.037 ns at sign-off), hence 0.10 ns. At 0.3 ns in ``shift`` every scan flop
took a hold cell, so shift keeps 0.05 ns and leaves what routing takes to the
routed ECO. The paths that only capture adds, into the synchronizers' first
stages, moved by -0.136 to +0.293 ns from placement to sign-off in release
1.2, and a capture margin of 0.15 ns would have buffered 1,533 paths that
capture shares with ``func``, so capture keeps 0.10 ns and its routed ECO
takes the rest. In release 1.3 the capture passes inserted 2 hold cells before
routing and none in the routed ECO.

11 Internal interfaces
======================

The units meet at the interfaces below, all on ``core_clk`` except the
FIFOs' far sides. ``venc_pkg`` holds the configuration type ``venc_cfg_t``
and the shared constants.

11.1 Input FIFO to parser
-------------------------

The input FIFO shows its head word (first-word fall-through): ``head_valid``,
``head_data[31:0]``, and ``head_pop`` from the parser. The parser may hold a
word at the head for any number of cycles. ``flush`` tells the parser that a
``mem_clk`` reset has flushed the FIFO.

11.2 Parser to DCT and back end
-------------------------------

The table below lists the parser's outputs and the signals that answer them.

============================  ====  =====================================================
Signal                        Dir   Meaning
============================  ====  =====================================================
``smp_valid``                 out   a sample beat is offered
``smp_data[19:0]``            out   second sample in 19:10, first in 9:0
``smp_frame_first``           out   the beat is the first of a frame
``smp_frame_last``            out   the beat is the last of a frame
``smp_ready``                 in    the DCT takes the beat
``frame_drop``                out   one-cycle pulse: the frame in progress is dropped
``cfg_pending``               out   frame copy of the configuration (``venc_cfg_t``)
``cfg_take``                  in    one-cycle pulse: the back end copies ``cfg_pending``
``parse_overflow``            out   one-cycle pulse for ``stat_overflow``
============================  ====  =====================================================

11.3 DCT to slice buffer
------------------------

The DCT writes one word a cycle in slice order (macroblock, block, pair) with
``sb_wr_valid`` and ``sb_wr_data[31:0]``. ``sb_wr_slice_first`` is high on the
words of a frame's first slice, and ``sb_wr_slice_last`` on the words of a
frame's last block, since the DCT does not know the frame size. The slice
buffer samples both with a slice's last word. ``sb_wr_ready`` is low while no
bank is free. ``sb_wr_drop`` restarts the fill of the bank being written when
the DCT drops a frame that it holds part of. The DCT takes a frame's first beat
only after the previous frame is wholly written. The slice buffer computes the
addresses.

11.4 Slice buffer to rate controller and quantizer
--------------------------------------------------

The rate controller drives the reads, and the quantizer takes the data. The
table below lists the signals.

============================  ====  =====================================================
Signal                        Dir   Meaning
============================  ====  =====================================================
``rd_bank_full``              out   the read bank holds a whole slice
``rd_bank_first``             out   it is the first slice of a frame
``rd_bank_last``              out   it is the last slice of a frame
``other_bank_full``           out   the bank being written is full too
``other_bank_first``          out   that bank holds a frame's first slice
``rd_en[1:0]``                in    read macro 0 (even macroblocks), macro 1 (odd)
``rd_addr0[8:0]``             in    address in macro 0 of the read bank
``rd_addr1[8:0]``             in    address in macro 1 of the read bank
``rd_next_bank``              in    with ``rd_en[0]``: read macro 0 of the other bank
                                    (only when ``other_bank_full``)
``rd_data0[31:0]``            out   macro 0 data, two cycles after ``rd_en[0]``
``rd_data1[31:0]``            out   macro 1 data, two cycles after ``rd_en[1]``
``rd_slice_done``             in    one-cycle pulse: the read bank is released, and the
                                    banks swap at that edge when the other is full
============================  ====  =====================================================

11.5 Loop to coder and packer
-----------------------------

The quantizer gives the lanes their levels and the coder lane 0's levels, one
pair each pipeline cycle of a pass: ``pair_valid``, ``pair_index[7:0]`` (block
in 7:5, pair in 4:0), ``pair_level0`` and ``pair_level1`` (signed 12 bits; in
a fallback pass ``pair_level0`` carries the 10-bit fallback DC), ``pass_full``
and ``pass_step[4:0]``. The rate controller loads each lane at a pass start
with the committed accumulator bits, backlog and predictors. It gives the
coder its decision for each pass after the pass's last pair and before the
next pass's first one: ``dec_valid`` with ``dec_commit`` (0 for a re-encode),
``dec_close`` (the commit closes the slice) and ``dec_frame_last``. At each
slice start it gives ``slice_start`` with ``slice_first``,
``slice_number[12:0]`` and ``slice_budget[8:0]``. The coder delays these events
through its own pipeline and passes them to the packer with each code
(``code_valid``, ``code_bits``, ``code_length`` and the ``code_*`` copies of
the events), so each takes effect at its place in the code stream.

11.6 Packer to output FIFO
--------------------------

The packer owns the 10-bit output FIFO write pointer. It writes with
``of_wr_en``, ``of_wr_addr[8:0]`` and ``of_wr_data[31:0]``, and pulses
``of_close`` when a header word is written, with ``of_close_last`` for a
frame's last slice. It gives the rate controller ``of_next_base``, the address
of the next slice's header. The output FIFO gives back ``of_rd_ptr[9:0]`` (the
read side's pointer, synchronized) and ``of_flush``, high while the read side
is in reset or flushing. During ``of_flush`` the packer returns its pointer to
the read pointer and discards its output until the first slice of a frame
whose slice start reaches it after ``of_flush`` has fallen.

12 Floorplan
============

12.1 Outline
------------

The core is a 3:2 rectangle sized for 53% utilization at the floorplan,
counting the six macros and the synthesized standard cells. The table below
gives the macros.

.. list-table::
   :header-rows: 1
   :widths: 40 16 8 20 16

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - input FIFO
     - 1
     - 702.83 x 136.97
     - 96,267
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - slice buffer
     - 4
     - 416.64 x 191.34
     - 318,880
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - output FIFO
     - 1
     - 685.49 x 219.77
     - 150,650
   * - total
     - 
     - 6
     - 
     - 565,796

The plan's estimate of 550,000 um2 for the standard cells gave a core of
about 1,777 x 1,185 um. The flow sizes the core by the same rule from the
synthesized cell area after scan mapping and tie cells. With 921,978 um2 of
standard cells at one lane (the one-lane synthesis of RTL ``44a82ad``) the
core area and size are

.. code-block:: text

   area   = (565,796 + 921,978) / 0.53   = 2,807,121 um2
   height = sqrt(2,807,121 / 1.5)        = 1,368.0 um
   width  = 1.5 x 1,368.0                = 2,052.1 um

and the flow's core, on the row and track grid, is 2,052.48 x 1,368.36 um
inside a die of 2,075.52 x 1,383.48 um, 2,871,423 um2 with a width of 1.500
times the height. The die margins are 11.52 um at the sides and 7.56 um at
the top and bottom. These figures move with synthesis.

12.2 Macro rows
---------------

The macros lie in two rows along the north and south core edges, with their
pins facing a middle band of logic through which the data crosses from west to
east. The table below gives the rows.

=====  ========================================  ===========  =========
Row    Macros from west to east                  Orientation  Pins face
=====  ========================================  ===========  =========
north  input FIFO, slice N0, slice N1 (bank 0)   R0           south
south  slice S0, slice S1 (bank 1), output FIFO  MX           north
=====  ========================================  ===========  =========

Every signal pin of these macros is on Metal2 along one long edge, which is
the south edge in R0, and their supply pins are Metal4 stripes across the
whole height. R0 in the north row and MX in the south row turn the pin edges
to the middle band, and no other orientation is used. Each macro sits flush
with its row's core edge and keeps a 20 um halo, and neighbours are 40 um
apart. The input FIFO takes the north-west corner and the output FIFO the
south-east corner, next to their stream pins.

The table below gives the macro positions of the one-lane floorplan
(lower-left corner in the core, um).

===========================  ===========  ============  ==========
Macro                        Row          x             Width
===========================  ===========  ============  ==========
input FIFO                   north        0             702.83
slice N0 (bank 0)            north        743.04        416.64
slice N1 (bank 0)            north        1,635.84      416.64
slice S0 (bank 1)            south        80.16         416.64
slice S1 (bank 1)            south        537.12        416.64
output FIFO                  south        1,366.56      685.49
===========================  ===========  ============  ==========

The macros block Metal1 to Metal4, so no signal crosses them and a pin on the
north or south edge needs a free stretch of edge in front of it. The spare
width of each row goes to one gap. In the north row it lies between N0 and
N1 (476.2 um), over the rate controller, and holds the status pins. In the
south row it lies between S1 and the output FIFO (412.8 um), where
``core_clk`` and ``scan_clk`` enter at the point nearest the core's middle.
The root of the ``core_clk`` tree, with its clock multiplexer and root gates,
is placed there, close to the centre of its sinks. The 80 um at the west end
of the south row take the other scan pins. The band between the rows is
1,368.36 - 191.34 - 219.77 = 957.3 um high.

12.3 Pins
---------

The pins are grouped by interface as the table below shows. The registers of
each group are placed as one cluster beside its pins.

.. list-table::
   :header-rows: 1
   :widths: 8 44 38 10

   * - Edge
     - Pins
     - Position
     - Layer
   * - west
     - ``mem_clk``, ``mem_rst_n``, ``in_data``, ``in_valid``, ``in_ready``
     - band, beside the parser, ``mem_clk`` nearest the input FIFO
     - Metal3
   * - east
     - ``tx_clk``, ``tx_rst_n``, ``out_data``, ``out_valid``, ``out_ready``
     - band, beside the packer, ``tx_clk`` nearest the output FIFO
     - Metal3
   * - north
     - ``stat_frame_done``, ``stat_overflow``
     - gap between the two slice macros of the north row, over the rate controller
     - Metal2
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_clk``
     - gap near the middle of the south row
     - Metal2
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - west end of the south row
     - Metal2

12.4 Layers and power grid
--------------------------

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the
power grid. The grid has the layers below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - rails of the standard-cell rows
   * - Metal5
     - horizontal
     - straps over the core, and over each macro across its Metal4 supply stripes
   * - TopMetal1
     - vertical
     - straps over the whole core, down to the rails and to Metal5
   * - TopMetal2
     - horizontal
     - straps that carry the block's ``VDD`` and ``VSS`` pins

The macros' array supply joins ``VDD``. Strap widths and pitches are set from
the full-load current, the static IR-drop limit of 3% per rail and the DC
current density limits of the technology LEF.

12.5 Spare cells
----------------

Spare cells in the base layers allow a later change of function to be made
in the metal and via layers only. They are grouped in clusters, and every
cluster contains the cells in the table below. The gates were chosen from
the cell mix of the synthesized logic, whose counts in the routed block of
release 1.3 are given beside them.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 14 42

   * - Cell
     - Count
     - Width (um)
     - In release 1.3
     - Reason
   * - ``sg13g2_nand2_1``
     - 2
     - 1.92
     - 4,349
     - most used gate
   * - ``sg13g2_nor2_1``
     - 2
     - 1.92
     - 2,542
     - two-input gate of the other polarity
   * - ``sg13g2_inv_1``
     - 2
     - 1.44
     - 3,690
     - polarity of a net or an enable
   * - ``sg13g2_a21oi_1``
     - 1
     - 2.40
     - 3,083
     - AND-OR term in one stage
   * - ``sg13g2_o21ai_1``
     - 1
     - 2.40
     - 2,790
     - OR-AND term in one stage
   * - ``sg13g2_xnor2_1``
     - 1
     - 3.84
     - 1,851
     - compares and parity
   * - ``sg13g2_xor2_1``
     - 1
     - 3.84
     - 1,536
     - compares and parity
   * - ``sg13g2_mux2_1``
     - 1
     - 4.80
     - 348
     - selects
   * - ``sg13g2_buf_2``
     - 1
     - 2.40
     - 186
     - drive for a wire longer than the reach below
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 16.80
     - 10,028
     - a flop added later, in a scan chain
   * - ``sg13g2_tielo``
     - 4
     - 1.92
     - 
     - gate inputs and the flop's ``D``
   * - ``sg13g2_tiehi``
     - 1
     - 1.92
     - 
     - the flop's ``RESET_B``

A cluster therefore holds 12 gates and a scan flop, 13 cells in all, and
five ties. Its 56.64 um of row take 214.1 um2. The cells are named
``spare_N_CELL`` and the ties ``spare_N_tie_K``, where ``N`` numbers the
clusters from 0.

Every gate input is tied low by a tie of its own cluster, and a tie drives
at most 8 inputs, the kit's fanout limit, so the 24 gate inputs take three
``sg13g2_tielo`` cells. The inputs take the three ties in turn, so that no
two inputs of one gate share a tie net. The router would otherwise strap
them together on Metal1, which the sign-off extraction left partly
unannotated in the first build with spares, and a later change would have
to cut the strap. The flop's ``D`` is on a fourth and its ``RESET_B``
on the ``sg13g2_tiehi``. Every gate output is left open. The flop's ``Q``
drives only its scan chain, and the flop is
stitched into a chain of its own clock domain (section 13.3), so the scan
shift simulation covers it. The gates, the ties and the tie nets are
dont_touch, so that no repair removes or resizes them. The flop is left
free, because the clock tree builder stops at a dont_touch flop.

The spare flop's clock pin is connected to the output of the clock
multiplexer of one domain, ahead of every clock gate. The domain is the one
that most of the eight functional flops nearest to the spare flop use, so
that a flop added later runs on the clock of the logic around it. The
nearest port registers would not do, because the input stream registers
are the nearest ones for every cluster in the west half of the band, whose
logic runs on ``core_clk``. The rule gives ``core_clk`` everywhere except
beside the input FIFO's write side (``mem_clk``) and the output FIFO's read
side and output register (``tx_clk``).

The clusters are placed after global placement and before legalization, on
grids of about 150 um over the regions in the table below. The regions are
found by query from the core, the macros, their halos and the rows. The
band between the macro rows takes the nearest whole number of pitches each
way. A row gap rounds its width up to whole pitches, so that its corners
stay in reach.

==================  ==================  =======  ========
Region              Size (um)           Grid     Clusters
==================  ==================  =======  ========
band                2,052.48 x 957.25   14 x 6   84
north row gap       436.16 x 191.34     3 x 1    3
south row gap       372.80 x 219.77     3 x 1    3
south-west corner   60.16 x 219.77      1 x 1    1
total                                            91
==================  ==================  =======  ========

The input FIFO is 54.37 um shorter than the slice macros beside it, so 34.37
um of rows lie between its halo and the band. They hold no cluster and
contain the sites farthest from one.

A cell at the centre of a grid square is one pitch (Manhattan) from the
nearest cluster. A gate inserted into one of its nets doubles that
distance, because the cut net goes out to the cluster and back, so a reach
of R gives a wire of 2R. The reach is derived from such a wire at the slow
corner (1.08 V, 125 C), driven by the spare directly into one load.
``scripts/spare_reach.tcl`` places each spare with a sharp input beside it
and one ``sg13g2_nand2_1`` input at the far end of the wire, estimates the
wire with the flow's signal RC of 2.07 ohm and 0.173 fF per um (the
platform's ``setRC.tcl``), and times it with the kit's slow Liberty. The
table below gives, for the worse edge, the delay from the spare's input to
the load beyond that of the same spare beside its load, and the slew at
the load.

==========  ===========  ==============  ==============  ==============
Wire (um)   Reach (um)   inv_1 (ns)      nand2_1 (ns)    buf_2 (ns)
                         added / slew    added / slew    added / slew
==========  ===========  ==============  ==============  ==============
150         75           0.121 / 0.188   0.183 / 0.281   0.060 / 0.106
200         100          0.161 / 0.241   0.243 / 0.361   0.083 / 0.133
300         150          0.241 / 0.351   0.366 / 0.520   0.129 / 0.186
400         200          0.324 / 0.460   0.491 / 0.676   0.174 / 0.243
500         250          0.409 / 0.570   0.617 / 0.841   0.222 / 0.302
600         300          0.496 / 0.682   0.745 / 1.004   0.272 / 0.364
==========  ===========  ==============  ==============  ==============

Delay and slew grow almost linearly with the wire, by about 1.2 ns a
millimetre for the ``sg13g2_nand2_1``, so the cells set no limit of their
own. Even at 600 um the slew stays far inside the kit's limit of 2.5 ns.
The reach is therefore set by the delay that a change may add for the
distance to a cluster, which is 0.5 ns at the slow corner (6% of the
``core_clk`` period). The weakest spare, the ``sg13g2_nand2_1``, reaches it
at a wire of about 407 um, so no row site may be farther than 200 um from
the middle of a cluster. At that reach the ``sg13g2_inv_1`` adds 0.32 ns and
the ``sg13g2_buf_2`` 0.17 ns, so on a path with less slack than the weak
gates need, the cluster's ``sg13g2_buf_2`` drives the long wire.

The floorplan check holds the placed block to these rules. The table below
gives the figures of the placed database of release 1.5 (run rel12, commit
``ee0932e``), and those of its routed database where they differ.
Utilization counts the six macros and every standard cell.

==============================================  ==========================================
Figure                                          Value
==============================================  ==========================================
clusters                                        91
spare cells                                     1,638 (1,092 gates, 91 flops and 455 ties)
spare cells by type                             182 each of ``sg13g2_nand2_1``,
                                                ``sg13g2_nor2_1`` and ``sg13g2_inv_1``,
                                                364 ``sg13g2_tielo``, 91 of every other
spare area                                      19,483 um2
share of the standard-cell area                 1.98% of 981,850 um2 placed,
                                                1.70% of 1,146,590 um2 routed
utilization at the floorplan, no spares         53.0%
utilization as placed, without the spares       54.4%
utilization as placed, with the spares          55.1%
utilization as routed, with the spares          61.0%
largest distance from a site to a cluster       186.9 um, under the input FIFO
largest distance within the band                155.9 um
largest offset of a spare from its grid point   27.9 um
largest distance to a spare of each type        199.1 um (``sg13g2_xor2_1``)
spare flops by clock                            87 ``core_clk``, 1 ``mem_clk``, 3 ``tx_clk``
==============================================  ==========================================

Legalization spreads each cluster about its grid point, by up to 27.9 um,
so the distance to the nearest spare of one type is larger than the
distance to the middle of a cluster. The check holds that distance to the
same 200 um, which leaves 0.9 um in this placement. The spares are fixed
(FIRM) once legal, so that the legalizations after the clock trees and the
hold repair leave them where they are. In the first build with spares,
which did not fix them, they moved up to 44.0 um from their grid points on
the routed database, and a site under the input FIFO was 201.1 um from the
nearest ``sg13g2_o21ai_1``.

The core is sized from the synthesized cells before the spares exist
(section 12.1), so the outline and the starting utilization of 53% are
unchanged. Spare cells are counted apart from the logic cells of the size
target (section 1), and are included in the standard-cell area of the
utilization and of the hold-cell share.

13 Clock structure and scan
===========================

13.1 Clock trees
----------------

Each functional clock port feeds a clock multiplexer placed beside it, which
selects ``scan_clk`` while ``scan_mode`` is high. Below the multiplexer, each
unit of ``core_clk`` sits behind its own root clock gate (``sg13g2_slgcp_1``),
enabled only while the unit has work, with its test enable on ``scan_en``.
Synthesis adds register-level gates below the root gates. The table below
gives the trees.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Multiplexer
     - Sinks
   * - ``core_clk``
     - south gap
     - parser, DCT, slice buffer, quantizer, lanes, rate controller, coder, packer, core sides of both FIFOs
   * - ``mem_clk``
     - west edge
     - input FIFO write side
   * - ``tx_clk``
     - east edge
     - output FIFO read side, skid buffer and output register

Every SRAM clock pin has its own gate, in the domain of that port, so that
macro clock pins and flops of a domain are both behind a gate and at the same
depth from the root. This keeps the macro-to-flop hold paths near zero skew,
and the read data of each macro is captured by registers placed beside its
pins. Synchronizers and reset controllers take the ungated clock, because they
must follow the other domains while their unit is idle. Each domain is held
to a skew of 0.6 ns and an insertion delay of 2.7 ns.

The kit's Liberty limits every net to a fanout of 8, clock nets too, so a
tree over ``n`` sinks needs at least ``ceil(log8 n)`` buffer levels. The
table below gives the sinks of each domain at one lane and the levels that
this gives.

=========  ======  ===============  ===========
Clock      Sinks   Gate levels      Buffer levels
=========  ======  ===============  ===========
core_clk   9,742   root, register   5
mem_clk    92      none             3
tx_clk     172     none             3
=========  ======  ===============  ===========

The stage delays below were read at the slow corner with the 5% late
derate, on placement parasitics, from the built trees. A buffer stage is
an ``sg13g2_buf_8`` driving eight loads within its cluster.

=====================================  ==========
Stage                                  Delay ns
=====================================  ==========
port to multiplexer output             0.23
strong buffer beside the multiplexer   0.18
trunk to the middle of the core        0.30
buffer stage                           0.16 to 0.20
root gate, ``sg13g2_slgcp_1``          0.25 to 0.34
register-level gate                    0.19 to 0.22
=====================================  ==========

A ``core_clk`` register behind both gates then arrives after

.. code-block:: text

   0.23 + 0.18 + 0.30                  = 0.71 ns   multiplexer, buffer and trunk
   + 0.30                              = 1.01 ns   root gate
   + 3 x 0.18                          = 1.55 ns   unit tree to the register-level gates
   + 0.20                              = 1.75 ns   register-level gate
   + 2 x 0.18                          = 2.11 ns   two levels to 32 flops

which leaves 0.59 ns of the 2.7 ns for routing and for the spread between
branches. Register-level gates of over 1,000 sinks would need two more
levels below the gate, so the flow splits each register-level gate into
copies of at most 32 flops, placed at the middle of their flops (section
13.2). The skew target then holds when the branches have equal depth, since
a level differs from another by at most 0.04 ns.

13.2 Clock tree construction
----------------------------

The flow builds the trees in the order below.

1. Each clock multiplexer is fixed at the core edge in front of its port.
2. Each register-level gate with more than 32 flops is split into copies of
   at most 32 flops by recursive bisection of their placement, and each copy
   is placed at the middle of its flops.
3. The tree builder builds the trees with leaf clusters of 8 sinks and
   buffers every 600 um along the trunks. A clock wire of 600 um adds about
   65 ps at the slow corner, less than a buffer stage.
4. Each tree buffer that drives more than 8 loads is split into copies of at
   most 8 loads.
5. A strong buffer beside each multiplexer drives the trunk.
6. The tree builder pads the shallow branches with delay buffers from its
   own delay model, which adds up to 0.5 ns beyond the deepest unpadded
   branch. The buffers are legalized, and each chain of delay buffers is
   cut back, from the root down, until its latest sink arrives no later
   than the latest unpadded sink, as long as the latest sink of each of its
   branches stays within 0.10 ns below that target. A chain that is cut
   whole hands its wire and loads to its driver, which also drives other
   branches: such a cut stays only if no other sink then arrives later
   than both its own arrival before and the target with 30 ps of
   allowance, and a strong buffer goes back in its place otherwise.

The tree stages estimate clock wires with 1.0 ohm and 0.145 fF per um
instead of the platform's 2.49 ohm and 0.145 fF per um. Fitted to the
routed trees of release 1.0 with sign-off extraction, the platform values
put the ``core_clk`` sinks 0.214 ns late on average (0.115 to 0.331 ns),
since the router takes the long clock wires to the upper layers; the
fitted values put them 0.040 ns late (-0.032 to +0.112 ns). The trim
then balances the branches as they arrive once routed: with the platform
values, the unpadded branches gained about 0.3 ns from the placement
estimate to the routed block, the padded ones about 0.1 ns, and the
padded branches became the latest.

In shift mode ``scan_clk`` enters beside ``core_clk`` and the port drives
the ``core_clk`` multiplexer directly, since any buffer ahead of it adds
to the insertion delay of the whole core tree. A small buffer beside the
port, which loads it about as little as the multiplexer's pin, drives one
strong buffer that feeds the branches to the ``mem_clk`` and ``tx_clk``
multiplexers, each of two strong buffers. Delay cells ahead of those
multiplexers, the kit's shortest delay cell while a whole one fits and
then small buffers, bring each domain's mean arrival up to the
``core_clk`` tree's, because those trees are about 1.5 ns shallower. The
nets of this distribution are clock nets, so that the estimate prices them
with the fitted clock wire: made as signal nets by the buffer insertion,
they were priced at 2.07 ohm and 0.173 fF per um, each 1 mm segment of a
branch read about 0.19 ns slower than routed, and on the routed block of
1503c7e the ``mem_clk`` registers arrived 0.45 ns before the ``core_clk``
mean in shift (skew 0.760 ns).

13.3 Scan
---------

Every flop outside the SRAM macros is a scan flop, and the macros' BIST ports
are held inactive. The chains are listed in the table below.

======  ============  ===================================
Chain   Domain        Ports
======  ============  ===================================
0       ``mem_clk``   ``scan_in[0]``, ``scan_out[0]``
1 to 8  ``core_clk``  ``scan_in[1:8]``, ``scan_out[1:8]``
9       ``tx_clk``    ``scan_in[9]``, ``scan_out[9]``
======  ============  ===================================

In mode ``shift``, ``scan_mode`` selects ``scan_clk`` at all clock
multiplexers, ``scan_en`` opens all clock gates through their test enables and
selects the scan input of all flops, and the reset pins drive the domain
resets directly. Chains are stitched by clock-gate group first and by location
second, so that neighbours in a chain share a leaf buffer and the shift paths
need few hold cells at the fast corner. The chains of one domain are balanced
in length. No chain ends on the first stage of a synchronizer, because that
stage must drive only its second stage to keep its settling time.

14 Sizes and margins
====================

14.1 Pass and frame
-------------------

A macroblock holds 8 blocks of 64 coefficients, which the quantizer takes two
a cycle, so a full pass is 256 cycles plus the loop of 7, or 263 cycles. A
frame then needs

.. code-block:: text

   8,160 x 263                = 2,146,080 cycles
   118.8 MHz x 20 ms          = 2,376,000 cycles available
   2,376,000 - 2,146,080      =   229,920 cycles, 874 full passes (10.7%)

14.2 Credit and worst frame
---------------------------

Each macroblock takes one first pass (263 cycles, or 15 when it is coded in
fallback from the start), at most one full re-encode of 263 cycles, paid from
the credit, and at most one fallback pass of 15 cycles. With one lane a
macroblock may take all three: 263 + 263 + 15 cycles. Every macroblock
committed without a fallback pass adds 15 to the credit. For ``N``
macroblocks, ``F`` of them with a fallback pass and ``R`` full re-encodes, and
an initial credit ``K``, the credit never falls below zero, so

.. code-block:: text

   263 R  <=  K + 15 (N - F)
   cycles <=  263 N + 263 R + 15 F
          <=  263 N + K + 15 (N - F) + 15 F  =  263 N + 15 N + K
   = 2,146,080 + 122,400 + 105,200  = 2,373,680 cycles   (N = 8,160, K = 105,200)

whether a re-encode is committed or followed by a fallback pass. The cap of
262,143 only lowers the credit, and a macroblock coded in fallback from the
start takes 15 cycles, not 263, so both keep the bound. The bound is 2,320
cycles under the frame, and the reset credit of 105,200 is 400 full
re-encodes.

Of the synthetic patterns that the reference model's worst-frame script
prices with one lane, the longest 1080p frame takes 2,373,680 cycles, which is
the bound itself. Its budget is 256 words and every macroblock misses at every
step, so each of the first 400 macroblocks is re-encoded in full, misses again
and falls back, and every later one falls back after its first pass. A frame
in which one macroblock in ten misses its first step by one bit and fits the
re-encode step takes 2,360,688 cycles, with 816 re-encodes, and its credit
never falls below 12,842. The largest legal credit, 107,520, is 2,376,000
minus 2,268,480, which fills the frame exactly. The bound counts pipeline cycles
only. Sections 14.6 and 14.7 show that the waits at slice starts fit within it
while the input runs at full rate and ``out_ready`` stays high.

14.3 Minimum budget
-------------------

A slice must hold its header and four fallback macroblocks of 86 bits each
(a 6-bit header and eight 10-bit DC values).

.. code-block:: text

   4 x 86 = 344 bits    -> 11 code words (352 bits)
   11 + 1 header        = 12 words

At 12 words the code room is 32 x 11 = 352 bits, which holds four fallback
macroblocks, while 11 words give only 320.

14.4 Staging buffer
-------------------

The staging buffer has 32 entries. A commit that closes a slice adds at most
two words after the pass (the padded last word and the header), so a lane fits
only when its priced peak is at most 30 words.

14.5 Packer accumulator
-----------------------

The longest pair code is pair 0 of block 0 with the macroblock header. A DC
difference lies in -4,094 to 4,094, so its code number is at most 8,188 and
its length 2 x 12 + 1 = 25 bits. A level lies in -2,047 to 2,047, so its code
is at most 2 x 11 + 1 = 23 bits.

.. code-block:: text

   6 + 25 + 23           = 54 bits, longest pair code
   31 + 54               = 85 bits, accumulator

After a cycle the packer moves two words out when it holds 64 bits or more,
which leaves at most 85 - 64 = 21 bits, and otherwise one word or none, which
leaves at most 31. The accumulator therefore never holds more than 31 bits
before a code is added.

14.6 Output FIFO
----------------

The largest slice is 256 words with its header. A slice starts only when the
FIFO has room for 256 words, so its writes, re-encodes included, stay inside
free entries. The 512 words hold one slice being sent and one being coded.
The link sends 256 words in 256 ``tx_clk`` cycles, or 3.45 us, while the core
codes a slice of full passes in at least 4 x 263 = 1,052 ``core_clk`` cycles,
or 8.85 us. With ``out_ready`` high the previous slice has therefore left the
FIFO before the next one starts, and the core does not wait. A slice with
fallback passes can be coded in less time than it is sent, but the bound of
section 14.2 allows each slice 4 x 278 = 1,112 cycles (9.36 us), which still
exceeds the 3.45 us of the link.

14.7 Input FIFO
---------------

The input FIFO holds 256 words. While the parser holds a packet, the FIFO
fills behind it and ``in_ready`` stops the stream, so the depth is not needed
to cover the hold. At the release the FIFO holds the 36-word packet and up
to 220 sample beats. The parser reads the packet in 36 cycles and the beats
at one a cycle, while ``mem_clk`` at 133.33 MHz refills faster than the
118.8 MHz at which they are read. The hold therefore costs the DCT no cycles
beyond the packet's own 36.

At full input rate the DCT fills a bank in 1,024 cycles, one beat a cycle,
which is less than the 1,112 cycles that the bound of section 14.2 allows each
slice. A frame's 2,088,960 sample beats need 78.3% of the ``mem_clk`` cycles
of a 20 ms frame, which leaves room for the memory controller's own gaps.

14.8 Link rate
--------------

The largest budget is 256 words (1,024 bytes) per slice of four macroblocks.

.. code-block:: text

   slice time        4 x 263 x 8.417 ns       = 8.855 us
   needed            1,024 bytes / 8.855 us   = 115.6 MB/s
   link              74.25 MHz x 4 bytes      = 297 MB/s    (2.57 times)
   frame at 256      2,040 x 256 x 13.468 ns  = 7.03 ms of 20 ms

The link can carry the largest budget with ``out_ready`` high for 39% of
``tx_clk`` cycles. Longer stops of ``out_ready`` fill the output FIFO, and
the core then waits at slice starts, outside the bound of section 14.2.

15 Targets
==========

Every target holds at the slow corner (1.08 V, 125 C) with 5% OCV, and the
hold targets also at the fast corner. The table below gives the targets of
the specification and how each is judged. The sign-off checks are those of
the installed ``signoff`` command, with the locked limits of the block.

================================  ===========================================  ==============================================
Target                            Value                                        Judged by
================================  ===========================================  ==============================================
clock periods, setup uncertainty  section 10                                   sign-off ``sdc``
hold uncertainty                  50 ps                                        sign-off ``sdc``
setup and hold slack              not negative, slow and fast corners          sign-off ``slack`` and ``corners``
input stream budgets              input 3.4 ns, ``in_ready`` output 3.0 ns     sign-off ``sdc`` and ``clocks``
output stream budgets             output 6.7 ns, ``out_ready`` input 5.4 ns    sign-off ``sdc`` and ``clocks``
status budgets                    output 3.4 ns                                sign-off ``sdc`` and ``clocks``
clock skew                        0.6 ns in each domain                        project script on the routed database
insertion delay                   2.7 ns in each domain                        project script on the routed database
hold buffers                      8% of cell area, both corners and modes      project script and hold-cell report
idle power                        15% of full load                             project script on the two activity runs
outline                           rectangular, 3:2, 53% utilization            project floorplan script in CI
die area and aspect               2,925,000 um2 at most, aspect 1.49 to 1.51   sign-off goals ``die_area_um2``, ``die_aspect``
pin sides                         section 12.3                                 project floorplan script in CI
spare cells                       section 12.5                                 project floorplan script in CI
signal layers                     Metal1 to Metal5                             sign-off ``routing``, project floorplan script
grid layers and electromigration  Metal5, TopMetal1, TopMetal2, LEF DC limits  project script on the sign-off currents
static IR drop                    3% per rail                                  sign-off ``ir``
throughput                        263 cycles per pass                          sign-off goal on ``bench_mb_cycles``
size                              35,764 logic cells, one lane (section 1)     sign-off ``size`` and project count
================================  ===========================================  ==============================================

The bench prints the figure ``mb_cycles`` from the sustained workload: the
``core_clk`` cycles from the first macroblock entering the quantizer to the
last one leaving it, divided by the number of passes, with input at full rate
and ``out_ready`` held high. The workload's budget needs no fallback, so
every pass is a full one.

16 The 148.5 MHz grade
======================

The grade ``venc_148`` runs ``core_clk`` at the camera's 148.5 MHz pixel clock
(6.734 ns) for 1080p59.94 and 1080p60, without the 4/5 divider. Its function is
that of the release at 118.8 MHz, fill word included. The pass of 263
cycles, the fallback pass of 15 cycles, the loop of 7 cycles, the credit and
every decision of the rate controller are those of sections 7.1 to 7.4, so the
reference model and the test cases serve both grades.

16.1 Rates
----------

The table below gives the rates of the grade at 60 frames a second.

======================================  ==========================================
Item                                    Figure
======================================  ==========================================
``core_clk``                            6.734 ns (148.5 MHz), setup uncertainty
                                        0.25 ns, hold uncertainty 50 ps
``core_clk`` cycles in a frame          2,475,000
8,160 full passes of 263 cycles         2,146,080 (86.7%)
input beats in a frame                  2,088,960 (125.3 M/s, 94.0% of ``mem_clk``)
input rate in ``core_clk`` cycles       at most 0.898 beats a cycle
largest slice budget on the link        1,024 bytes, 1.00 of 2.376 Gb/s
======================================  ==========================================

``mem_clk``, ``tx_clk`` and ``scan_clk`` keep their periods, uncertainties and
port budgets (section 10). The status outputs keep their 3.4 ns budget against
the grade's ``core_clk``. Every crossing is bounded by the shorter period of
its two clocks, 6.734 ns.

16.2 Slice-buffer reads in two cycles
-------------------------------------

The single-port 512x32 macro's clock-to-output at the slow corner is 6.38 to
6.55 ns in the kit's Liberty. A read captured in the next cycle would have
about 6.734 - 0.25 - 0.1 - 1.05 x 6.45 = -0.39 ns of slack before any wire,
and an early macro clock cannot recover that within the skew limit of
0.6 ns. The grade therefore reads the slice buffer in slots of two cycles,
and a bank still delivers one word a cycle.

Word ``32b + p`` of macroblock ``j`` of a slice (block ``b``, pair ``p``)
lies in macro ``(p xor b) & 1`` of its bank, at address
``128j + 16b + floor(p / 2)``. This layout replaces the one of section 5.
The two words of every aligned pair (``p`` even) lie in different macros at
the same address, and so do the DC words of blocks ``2k`` and ``2k + 1``, so
a fallback pass also reads two words a slot. The slice buffer takes the
macro and the address of a write from its write count ``c`` as
``c[5] xor c[0]`` and ``c[9:1]``, so the DCT's writes still close in one
cycle.

A slot that starts in cycle ``s`` reads both macros of one bank, each at its
own address, at the clock edge that ends the cycle. The table below gives
the timing of a slot.

=========  ==============================================================
Cycle      Step
=========  ==============================================================
``s``      both macros of the bank read
``s + 1``  macro outputs settle
``s + 2``  each macro's capture register loads at the end of the cycle
``s + 3``  first word selected and taken by the quantizer's input register
``s + 4``  second word selected and taken
=========  ==============================================================

The two words enter the quantizer in cycles ``s + 4`` and ``s + 5``. Each
capture register sits beside its macro's pins with no logic in front of it.
It loads only at the end of the second cycle after its macro's read, enabled
by that read delayed two cycles, which synthesis turns into a clock gate. No
macro is read or written in the cycle after its read, so its output holds
from the read to the capture, and the slots of a pass follow every second
cycle. Bank and macro selection follow the capture registers as in section
5, and word ``w`` is taken from macro ``w[0] xor w[5]``.

The next pass is chosen at loop cycle 6, but its first word must enter the
quantizer at cycle 8, so its first slot would have to start at cycle 4. The
quantizer therefore holds two sets of the words that a pass takes first:
words 0 to 3 and the DC words of blocks 1 to 3 (words 32, 64 and 96). Each
set has 7 words of 28 bits, since only bits 29:16 and 13:0 are quantized.
The kept set holds these words of the macroblock in the pass, loaded as each
enters the quantizer. The read-ahead set holds those of the next macroblock
of the same slice, read in the slots at loop cycles -3, -1, 1 and 3 as the
table below gives. They pass the quantizer's input select in cycles 0 to 6,
when no word of a pass does, and are stored.

======  ============  ============
Slot    Macro 0       Macro 1
======  ============  ============
-3      word 0        word 1
-1      word 2        word 3
1       word 64       word 32
3                     word 96
======  ============  ============

After a commit within the slice, the next pass takes words 0 to 3 (full) or
words 0, 32, 64 and 96 (fallback) from the read-ahead set, and after a
re-encode from the kept set, so that they enter the quantizer in cycles 8
to 11. The pass's own slots start at cycle 8 with words 4 and 5, or with the
DC words of blocks 4 and 5.

The first macroblock of the next slice lies in the other bank. Its pass kind
depends on the configuration alone, because its room (section 7.3) is that
of an empty slice, so only its first four words are read: words 0 and 1 (or
0 and 32) in the slot at loop cycle 4, and words 2 and 3 (or 64 and 96) in
the slot at cycle 6. They go from the capture registers straight to the
quantizer, and the pass reads the rest from cycle 8 on, after the swap. The
other bank is read only when, at loop cycle 3, it is full and the output
FIFO has room for the slice (section 8.3). Otherwise the quantizer waits for
the swap as in section 5, and the pass after the wait reads every word
itself, with its first slot in the cycle after the take, so its first word
enters the quantizer one cycle later than in the release. The release makes
the same test at loop cycle 4, so a slice whose other bank becomes full in
exactly that cycle waits in the grade and not in the release.

The table below gives the signals between the slice buffer and the rate
controller where they differ from section 11.4. The bank flags and
``rd_slice_done`` are unchanged.

==================  ====  ===========================================================
Signal              Dir   Meaning
==================  ====  ===========================================================
``rd_en[1:0]``      in    read macro 0, macro 1 of the read bank in a slot, never in
                          two consecutive cycles
``rd_addr0[8:0]``   in    address in macro 0 (``128j + 16b + floor(p / 2)``)
``rd_addr1[8:0]``   in    address in macro 1
``rd_next_bank``    in    with ``rd_en``: read the other bank instead (only when
                          ``other_bank_full``)
``rd_data0[31:0]``  out   macro 0 data of the bank last read, in the third and fourth
                          cycles after ``rd_en[0]``
``rd_data1[31:0]``  out   macro 1 data, in the third and fourth cycles after
                          ``rd_en[1]``
==================  ====  ===========================================================

The rate controller drives the quantizer's input select with the signals in
the table below, all from registers.

====================  =========================================================
Signal                Meaning
====================  =========================================================
``word_valid``        the input register takes a word at the end of the cycle
``word_macro``        the word comes from ``rd_data1`` (1) or ``rd_data0`` (0)
``word_index[7:0]``   word ``32b + p`` of the macroblock
``word_held``         with ``word_valid``: the word comes from a held set
``held_next``         the held set is the read-ahead set (1) or the kept set (0)
``word_ahead``        the word selected by ``word_macro`` is stored in the
                      read-ahead set at ``word_index`` and not quantized
====================  =========================================================

The paths from the ``A_CLK`` pins of the four macros to their capture
registers carry a multicycle path of 2 for setup and 1 for hold. The setup
check then falls two cycles after the read, which leaves about
2 x 6.734 - 0.25 - 0.1 - 1.05 x 6.55 = 6.2 ns for the wire, and the hold
check stays at the edge of the read. The exception rests on rules that the
formal proof ``formal/venc_148_slots.sby`` proves by k-induction for the
slice buffer as the rate controller drives it, with every other input and
every later reset free:

* No macro is read in two consecutive cycles, nor read or written in the
  cycle after its read.
* A capture register changes only at the end of the second cycle after its
  macro's read, and the macro's output has then held for a cycle.
* A read request lasts one cycle, and the rate controller's clock gate is
  open in it, so the gate never stretches a read.
* No macro is read and written in one cycle, and the other bank is read
  only when it is full.

The proof runs both units on one ungated clock. It fails, as it must, on a
copy of the rate controller whose second read-ahead slot starts one cycle
after the first. The unit test ``tests/venc_148/run.sh`` drives the slice
buffer, the rate controller and the quantizer with random decisions and
budgets and checks every word that enters the quantizer against the layout,
including the next slice's fallback pass, which the testbench's cases never
start without a wait.

16.3 Loop
---------

The loop keeps its 7 cycles, and the stages of section 7.1 keep their
cycles. The table below gives the grade's loop from the last slot of a full
pass to the first pair of the next pass, with loop cycle 0 as in section
7.1. A fallback pass has the same cycles relative to its last word.

======  ====================================  ===========================================
Cycle   Stage                                 Reads and held words
======  ====================================  ===========================================
-5                                            last slot of the pass (words 254 and 255)
-4                                            macro outputs settle
-3                                            slot captured; read-ahead slot of words 0
                                              and 1
-2      word 254 selected, weight looked up
-1      word 255 selected, weight looked up   read-ahead slot of words 2 and 3
0       weight multiply                       read-ahead word 0 stored
1, 2    reciprocal multiply                   read-ahead slot of words 64 and 32 at 1,
                                              words 1 and 2 stored
3       levels to the lanes and the coder     read-ahead slot of word 96, word 3 stored,
                                              next slice's bank and room tested
4       code length of the pair in each lane  next slice's slot of words 0 and 1 (or 0
                                              and 32), word 64 stored
5       macroblock length and peak backlog    word 32 stored
        of each lane, fit test
6       decision (commit, re-encode, next     next slice's slot of words 2 and 3 (or 64
        step), configuration taken at a       and 96), word 96 stored
        frame's first slice
7       decision to the coder, bank swap at   first word of the next pass selected
        a slice end, reciprocals of the next
        steps loaded
8       first pair of the next pass enters    first slot of the next pass
        the quantizer
======  ====================================  ===========================================

The decision is registered at the edge that starts cycle 7, as in the
release, and nothing in the fit test or the decision depends on a read. The
reads before the decision only fill the capture registers and the read-ahead
set, and the quantizer's input select chooses among the capture registers and
the two held sets with registered selects.

16.4 Conditions at 60 Hz
------------------------

At 148.5 MHz the input, not the core, sets the pace of the block. A bank of
1,024 beats arrives in 1,024 x 7.5 ns, or 1,140.5 ``core_clk`` cycles, while
four full passes take 1,052, so the quantizer waits before each slice. The
input FIFO and the second bank decouple the input from the back end by only
about one slice. A slice whose passes overrun that wait keeps both banks
full, the DCT stops, the input FIFO fills and ``in_ready`` falls. The input
already runs at its full rate, so the cycles that it is held off are lost to
the frame, and a quantizer that is ahead cannot bank its waits for later.
The bound of section 14.2 counts pass cycles only and does not decide the
frame at this clock ratio. The frame's own figures are the following, with
the bank fill rounded up to whole cycles.

.. code-block:: text

   input at full rate     2,040 slices x 1,141       = 2,327,640 cycles
   frame                  148.5 MHz / 60 Hz          = 2,475,000 cycles
   slack                  2,475,000 - 2,327,640      =   147,360 cycles
   late slice             4 x (263 + 263 + 15)       =     2,164 cycles

The credit grows by 15 for every macroblock committed without a fallback
pass (section 7.3). The longest frame therefore earns credit with first
passes that fit and spends it at its end, in full re-encodes that miss and
are followed by fallback passes, four to a slice. Each such slice takes
2,164 cycles against a bank fill of 1,141. The grade works at 60 Hz only
under two conditions:

1. The frame-memory controller delivers a sample beat in every ``mem_clk``
   cycle (7.5 ns) in which ``in_ready`` is high, with no idle cycle and no
   fill word between the first and the last sample of a frame.
2. The configured credit is at most 28,000, and a configuration packet that
   sets it comes before the first start of frame after power-up and after
   every ``core_rst_n``.

The reset configuration is not safe at 60 Hz. With its credit of 105,200 a
frame can take 2,538,030 cycles, 63,030 more than its period, and hold the
input off for 207,448 cycles. The block does not check either condition.
The credit's reset value and legal range stay those of section 3.3, so the
reference model, the test cases and the rate controller serve both grades.
At 59.94 Hz ``core_clk`` is 148.35 MHz and the frame has the same 2,475,000
cycles, while a bank arrives in 1,139.3 of them, so the same conditions
suffice there.

The worst-frame script of the reference model times a 1080p frame slice by
slice at 60 Hz with the decisions of section 7.3 (``python3
model/worst_frame.py --grade 148``). The DCT takes a beat a cycle from the
input FIFO while its bank is free, which is once the other bank is full and
the quantizer has released the slice that the free bank held. The source
refills the input FIFO at the input rate until it holds 256 words, and then
``in_ready`` falls. A slice starts without a wait if its bank is full and the
output FIFO has room for 256 words at loop cycle 5 of the last pass of the
slice before (sections 5 and 8.3). Otherwise the quantizer restarts once
both hold. The grade's rate controller makes that test at loop cycle 3
(section 16.2), two cycles before the script does, so a bank that becomes
full in those two cycles costs the grade a restart that the script does not
count. Its restart takes 6 cycles in the grade's RTL, one fewer than the
script's, and the margin below covers the difference. A frame fits when its last slice closes within 2,475,000 cycles
of its first beat and its hold-off is at most 147,360 cycles, so that the
next frame finds the block empty. The table below gives the latencies of the script, counted
stage by stage in the release's RTL with the two-cycle read slot of the
grade.

==========  ======  ================================================================
Latency     Cycles  Path
==========  ======  ================================================================
fill        53      from the last beat of a slice at the port to its bank read as
                    full (input FIFO and parser 7, DCT 46)
restart     7       from the bank read as full to the first pair in the quantizer
resume      5       from a pop of a full input FIFO to the next beat taken (four
                    ``mem_clk`` cycles)
close       6       from a slice close to the read side starting that slice
==========  ======  ================================================================

The script makes the simplifications below.

* Time is continuous, and the input arrives at 1,024 beats in 1,141 cycles,
  which is 1,020 cycles a frame slower than at exactly 7.5 ns.
* The DCT's own storage of about two blocks is left out, so the input stops
  as soon as no bank is free. This can only lengthen the frame.
* ``out_ready`` stays high. The output FIFO frees a word every ``tx_clk``
  cycle, and no slice of any pattern waits for it.
* The step is not followed between macroblocks, so a re-encode step always
  exists. Under section 7.4 every re-encode that misses raises the step by
  the stride and none is made at ``q_max``, so content cannot take more
  re-encodes than the script gives it.
* Lengths are synthetic, as in section 14.2, and each frame starts with the
  block empty.

The script prices the patterns of section 14.2, which spend the credit from
the start of the frame, and late patterns, which are plain up to the last
slices of the frame. A late pattern is priced at the count of late slices
that the credit pays for in full and at two counts on each side, and the
longest frame is kept. The table below gives the main patterns at a budget
of 256 words, at the reset credit and at 28,000, in ``core_clk`` cycles. The
run record "Worst frame at 60 Hz" gives every pattern.

=====================================================  =========  ========  =========  ========
Pattern                                                Frame at   Hold-off  Frame at   Hold-off
                                                       105,200              28,000
=====================================================  =========  ========  =========  ========
plain in every macroblock                              2,328,752  0         2,328,752  0
marginal in every tenth macroblock                     2,387,185  58,270    2,348,102  19,234
texture in every macroblock                            2,430,891  102,079   2,355,686  26,874
texture in the last 204 slices                         2,537,533  206,425   2,462,838  134,026
texture in the last slices (205, 135)                  2,538,030  207,448   2,466,946  135,838
marginal in the last slices (217, 143)                 2,537,068  206,824   2,466,302  135,562
texture in every fourth of the last slices (818, 540)  2,483,443  154,003   2,430,901  101,461
=====================================================  =========  ========  =========  ========

Every late pattern fails at 105,200 and fits at 28,000. The others fit at
both credits, the longest of them in 2,430,891 cycles. The pattern of 204
late slices earns credit over 1,836 plain slices, up to 215,360, and spends
it on 816 macroblocks.

The limit comes from a search over the credit. The largest credit at which
every pattern fits is 36,615. The limit keeps a margin of 5% of the slack,
7,368 cycles. The largest credit that fits with that margin is 28,568, and
the limit is that figure rounded down to 28,000. At 28,000 the longest frame
(texture in the last 135 slices) takes 2,466,946 cycles, 8,054 under the
frame, with a hold-off of 135,838 cycles. The effects that the script leaves
out and that can be sized are small, as the table below shows. The rest of
the margin stands for the script not having been compared with a simulation
at the grade's clock ratio, since the testbench does not time passes there.
The margin also equals a ``mem_clk`` about 0.3% slower than 7.5 ns, or about
6,600 idle ``mem_clk`` cycles in a frame, which condition 1 does not allow.
The model self-test runs the script's check (``--check-credit``) at both
credits, and expects 28,000 to fit and 105,200 to fail.

====================================================  ================================
Effect                                                Longest frame at 28,000
====================================================  ================================
start of frame and one packet a frame (37 beats)      about 41 cycles longer
the four latencies above doubled                      60 cycles longer
DCT storage of two blocks                             shorter, left out
input at 1,141 cycles a bank                          1,020 cycles longer, counted
====================================================  ================================

The limit costs room for re-encodes. At a credit ``K`` a frame can take at
most ``(K + 15 x 8,160) / 263`` full re-encodes, and the table below compares
the grade at 60 Hz with 1080p50 at the reset credit.

============================================  =================  =================
Item                                          1080p50, 105,200   1080p60, 28,000
============================================  =================  =================
full re-encodes a frame at most               865 (10.6%)        571 (7.0%)
one macroblock in ten marginal (816)          816 re-encoded     556 re-encoded,
                                                                 260 in fallback
============================================  =================  =================

At 60 Hz a frame with one marginal macroblock in ten therefore sends 260 of
them in fallback, although it would have had the time to re-encode them,
because the quantizer cannot bank the waits before its slices.

16.5 Bench runs of the grade
----------------------------

The grade's sign-off bench is the block's own bench on the grade's RTL. The
bench's pass timing and the figure ``mb_cycles`` assume that the input at
full rate delivers a beat in every ``core_clk`` cycle, which holds only while
``core_clk`` is slower than ``mem_clk``. Every run in which the bench times
passes therefore carries the release's ``core_clk`` period
(``+period_ns=8.417``) as its own, and the others run at 6.734 ns. The table
below lists the runs.

==========================  ==============  ==============================================
Run                         ``core_clk``    Reason
==========================  ==============  ==============================================
``workload``                8.417 ns        measures ``mb_cycles``, times slices at full rate
``config``                  8.417 ns        times slices at full rate
``backlog``                 8.417 ns        times slices at full rate
``credit``                  8.417 ns        times slices at full rate
``reset_mem``               8.417 ns        times slices at full rate around the reset
``reset_tx``                8.417 ns        times slices at full rate around the reset
``reset_core``              8.417 ns        times slices at full rate around the reset
``fill``                    8.417 ns        needs a full input FIFO, times slices
``fill_reset``              8.417 ns        times slices at full rate around the reset
``reencode``                6.734 ns        passes at the grade's clock ratio
``random``                  6.734 ns        input at 60%, slices timed from below only
``capture``                 40 ns           every domain on ``scan_clk`` (bench's own period)
==========================  ==============  ==============================================

The first nine runs were seen to fail at 6.734 ns with the RTL of release
1.4. In eight of them a slice of a full-rate run closes about 1,140 cycles after
the one before, against the 1,052 of its passes, because the input sets the
pace (section 16.4). In ``fill`` no fill word waits behind a full input FIFO,
because a core faster than ``mem_clk`` never lets the FIFO fill. The reset
scenarios of ``reset_mem``, ``reset_tx``, ``reset_core`` and ``fill_reset``
are therefore not run at the grade's clock ratio, so no single-domain
reset is simulated with ``core_clk`` faster than ``mem_clk``. The grade's
full-load and idle activity for the power report come from runs at
6.734 ns. The full-load run is the sustained workload, whose pass timing
fails there, so the report takes only its activity.

16.6 Spare cells of the grade
-----------------------------

The grade carries the spare clusters of section 12.5, with the same cells,
ties, clocks and scan chains. Their reach is derived again at 6.734 ns with
the release's budget, 6% of the ``core_clk`` period for the wire that a
change adds to reach a cluster, which is 0.40 ns here. The delays of the
table in section 12.5 do not depend on the period. The weakest spare, the
``sg13g2_nand2_1``, adds 0.366 ns at a wire of 300 um and 0.491 ns at 400 um,
so it reaches 0.40 ns at about 330 um, and no row site may be farther than
165 um from the middle of a cluster. At that reach the ``sg13g2_inv_1``
adds about 0.27 ns and the ``sg13g2_buf_2`` about 0.14 ns.

The clusters are placed on a grid of 115 um instead of 150 um. A trial
placement of release 1.4 at a pitch of 120 um had its farthest site 151.7 um
from a cluster, but the nearest ``sg13g2_xor2_1`` to the north-west corner
of the band lay 163.4 um away, which leaves too little margin, because the
rows beside the shorter input FIFO hold no cluster.
