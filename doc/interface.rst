=======================================
Houlton-VENC encoder block: interface
=======================================

.. ----------------------------------------------------------------------
.. interface.rst   ports, streams and ordering rules of venc
.. ----------------------------------------------------------------------

1 Ports
=======

The block ``venc`` has the ports in the table below. The three functional
clocks are mutually asynchronous, and each stream port belongs to one of them.

=====================  ===  =====  ============  ======  ===============  =====  ==============================================
Port                   Dir  Width  Clock         Edge    Budget           Reset  Meaning
=====================  ===  =====  ============  ======  ===============  =====  ==============================================
``mem_clk``            in   1      (clock)       west                            input stream clock, 133.33 MHz
``mem_rst_n``          in   1      async         west                            input side reset, active low
``in_data[31:0]``      in   32     ``mem_clk``   west    input 3.4 ns            sample or control word
``in_valid``           in   1      ``mem_clk``   west    input 3.4 ns            ``in_data`` holds a beat
``in_ready``           out  1      ``mem_clk``   west    output 3.0 ns    0      the block takes a beat at this edge
``tx_clk``             in   1      (clock)       east                            output stream clock, 74.25 MHz
``tx_rst_n``           in   1      async         east                            output side reset, active low
``out_data[31:0]``     out  32     ``tx_clk``    east    output 6.7 ns    (*)    slice word
``out_valid``          out  1      ``tx_clk``    east    output 6.7 ns    0      ``out_data`` holds a word
``out_ready``          in   1      ``tx_clk``    east    input 5.4 ns            the link takes a word at this edge
``stat_frame_done``    out  1      ``core_clk``  north   output 3.4 ns    0      pulse: last slice of a frame closed
``stat_overflow``      out  1      ``core_clk``  north   output 3.4 ns    0      pulse: packet, control word or frame dropped
``core_clk``           in   1      (clock)       south                           main clock, 118.8 MHz
``core_rst_n``         in   1      async         south                           core reset, active low
``scan_clk``           in   1      (clock)       south                           scan shift clock, 25 MHz
``scan_en``            in   1      ``scan_clk``  south                           shift enable, opens every clock gate
``scan_mode``          in   1      static        south                           selects ``scan_clk`` at every clock port
``scan_in[9:0]``       in   10     ``scan_clk``  south                           chain inputs, bit ``i`` to chain ``i``
``scan_out[9:0]``      out  10     ``scan_clk``  south                    (*)    chain outputs, bit ``i`` from chain ``i``
=====================  ===  =====  ============  ======  ===============  =====  ==============================================

(*) ``out_data`` is defined only while ``out_valid`` is high, and
``scan_out[i]`` is the last flop of chain ``i``. Neither has a reset value.

Budgets count from the mean clock arrival at the port registers, and the
minimum input and output delay is 0 ns on each budgeted port. A driver of
``sg13g2_buf_2`` and a load of 20 fF are assumed on all signal ports. Each
output comes straight from a register, and each input reaches a register
through at most that register's enable. The reset column gives the value while
the port's own domain is in reset. Section 6.5 gives each port's behaviour
when any one domain is reset.

``core_clk``, ``core_rst_n`` and ``scan_clk`` enter near the middle of the
south edge, and the other scan pins sit in the south-west corner. ``mem_clk`` is placed beside the
input FIFO and ``tx_clk`` beside the output FIFO.

2 Input stream
==============

2.1 Handshake
-------------

A beat is taken at each rising edge of ``mem_clk`` at which ``in_valid`` and
``in_ready`` are both high. The block places no rule on ``in_valid``: it may
rise and fall at any edge, and ``in_data`` matters only at an edge that takes
a beat. ``in_ready`` is registered. It can fall while ``in_valid`` is high,
and the input FIFO lowers it early enough to keep the beats that arrive
meanwhile.

2.2 Words
---------

Bit 31 of each beat marks a control word. The table below gives the fields of
a sample word.

=====  =================================
Bits   Field
=====  =================================
31     0
30:26  ignored
25:16  second sample (10 bits, unsigned)
15:10  ignored
9:0    first sample (10 bits, unsigned)
=====  =================================

A control word has the fields in the table below.

=====  ==================================================================
Bits   Field
=====  ==================================================================
31     1
30:24  type
23:0   ignored
=====  ==================================================================

The table below gives each type of control word outside a packet, with the
pulses that it gives on ``stat_overflow``.

=====  =================================
Type   Meaning
=====  =================================
0x01   start of frame
0x02   packet header
0x03   fill word, dropped with no pulse
other  unknown, dropped with one pulse
=====  =================================

A fill word takes one beat and one entry of the input FIFO like any other
word. The parser takes it in one ``core_clk`` cycle, so a run of fill words
passes at one word a cycle. The 35 words that follow a packet header are
payload, whatever their bit 31 and type.

2.3 Frames
----------

A frame is a start of frame followed by ``width_mb x height_mb`` macroblocks
of 256 sample beats each, in raster order. Within a macroblock the eight 8x8
blocks come in the order Y top left, Y top right, Y bottom left, Y bottom
right, Cb top, Cb bottom, Cr top, Cr bottom, and each block in raster order,
two horizontally adjacent samples a beat.

The parser deals with out-of-place words as the table below shows.

=============================================  =======================================  =================
Word                                           Outcome                                  ``stat_overflow``
=============================================  =======================================  =================
sample before the first start of frame         dropped                                  no
sample after a frame's last sample             dropped until the next start of frame    no
start of frame before the current frame's end  current frame dropped, new frame starts  one pulse
control word of unknown type                   dropped, a frame in progress goes on     one pulse
fill word                                      dropped, a frame in progress goes on     no
=============================================  =======================================  =================

When a frame is dropped, it gives no ``stat_frame_done`` pulse. Every slice
of the dropped frame whose beats all arrived is sent, except that whether the
last of them is sent is free.

3 Configuration packet
======================

A configuration packet is a header word (type 0x02) and 35 payload words. The
table below gives each field with its legal values, its value after
``core_rst_n`` and its effect. Bits that are not listed are ignored.

=====  =====  ================  =======================  =======  ===========================================================
Word   Bits   Field             Legal values             Reset    Effect
=====  =====  ================  =======================  =======  ===========================================================
1      7:0    ``width_mb``      4 to 252, multiple of 4  120      frame width in macroblocks, four macroblocks a slice
1      15:8   ``height_mb``     1 to 255                 68       frame height in macroblocks
1      24:16  ``budget_words``  12 to 256                256      length of each slice on the link, header included
2      4:0    ``q_min``         0 to 31                  0        finest step that rate control may choose
2      9:5    ``q_max``         ``q_min`` to 31          31       coarsest step
2      14:10  ``q_start``       0 to 31                  8        step of each frame's first macroblock, clamped to range
2      16:15  ``stride``        1 to 3                   2        step rise of a full re-encode and after a fallback pass
3      17:0   ``credit``        0 to 107,520             105,200  full re-encode credit at each frame start, in cycles
4-19   all    luma matrix       0 to 255 each            64 each  weight of zigzag entry ``4(w-4)+k`` in bits ``8k+7:8k``
20-35  all    chroma matrix     0 to 255 each            64 each  weight of zigzag entry ``4(w-20)+k`` in bits ``8k+7:8k``
=====  =====  ================  =======================  =======  ===========================================================

A weight of 64 is unity. A budget of 256 words is 1,024 bytes. A packet with
any field outside its legal values is dropped whole, gives one pulse on
``stat_overflow``, and leaves the pending configuration as it was. A later
packet replaces an earlier one whole. The frame in which a packet takes
effect is given in section 6.4.

4 Output stream
===============

4.1 Handshake
-------------

A word moves at each rising edge of ``tx_clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high, with
``out_data`` unchanged, until the word moves. The one exception is
``tx_rst_n``, which lowers ``out_valid`` without a transfer (section 6.5).
From a slice's header to its last word, the block offers a word in each
``tx_clk`` cycle, so the stream moves one word a cycle while ``out_ready`` is
high. Between slices ``out_valid`` is low while no closed slice is waiting.

4.2 Slices
----------

A slice carries four macroblocks, which are the next four of the frame in
raster order, and is sent as ``budget_words`` words: the header, the code
words, and zero words up to the budget. Slices of a frame are numbered from 0
in the order in which they are sent. The table below gives the header.

=====  ==========================================================
Bits   Field
=====  ==========================================================
31     1 for the first slice of a frame
30:18  slice number within the frame (13 bits, wraps after 8,191)
17:9   ``budget_words`` of the frame's configuration
8:0    number of code words, from 0 to ``budget_words - 1``
=====  ==========================================================

Code bits are packed most significant bit first, starting at bit 31 of the
first code word, and the last code word is padded with zeros. The macroblock
syntax and code tables are given in section 6 of the specification.

5 Status
========

The status outputs are one-cycle pulses on ``core_clk``, as the table below
gives. Each event gives its own pulse. The one exception is the flush after
``mem_rst_n``, which gives a single pulse for the frame and the packet that it
cuts (section 6.5).

===================  ===========================================================
Port                 Pulse for each
===================  ===========================================================
``stat_frame_done``  frame whose last slice header is written to the output FIFO
``stat_overflow``    dropped packet, dropped control word and dropped frame, but
                     no fill word (section 2.2)
===================  ===========================================================

A frame is done when its last slice is closed in the output FIFO, before that
slice is sent. A frame whose output is discarded after ``tx_rst_n`` gives no
``stat_frame_done`` pulse.

6 Shared resources and ordering
===============================

This section gives the outcome wherever two requests can meet on one address
or resource. The table below lists them.

==============================================  ============================================  =======
Meeting                                         Outcome                                       Section
==============================================  ============================================  =======
bank swap against a DCT write                   the read bank is not written, the DCT stalls  6.1
two first-word reads in one cycle               different macros, no conflict                 6.2
next slice's first word against a DCT write     read only when that bank is full              6.2
packer write against the output FIFO read side  disjoint regions, read after close            6.3
configuration packet against a start of frame   pending and active copies, hold at the head   6.4
reset of one domain against traffic             request and acknowledge, per port below       6.5
two status events in one cycle                  separate ports, order free                    6.6
==============================================  ============================================  =======

6.1 Bank swap against DCT writes
--------------------------------

The slice buffer has a read bank, which the quantizer reads, and a write bank,
which the DCT fills. The DCT writes the write bank only, and the quantizer
reads the read bank only, apart from the first word of the next slice
(section 6.2). The banks swap at the edge at which both of these hold: the
quantizer has released the read bank (``rd_slice_done``), and the write bank
holds a whole slice. From the cycle after the swap the DCT may write the
released bank and the quantizer may read the filled one.

When the write bank is full and the read bank has not been released, neither
bank is free and the DCT stalls. The parser then stops taking sample beats,
the input FIFO fills, and ``in_ready`` falls. No word of the read bank is
written while it is the read bank, and no beat is lost by the stall.

6.2 Speculative first-word reads
--------------------------------

At loop cycle 5 of a pass on macroblock ``j`` of a slice, the quantizer reads
the first word of both candidates for the next pass, one from each macro of
the read bank: macroblock ``j`` (for a re-encode) and macroblock ``j + 1``.
Even macroblocks lie in the bank's first macro and odd ones in the second, so
the two reads always address different macros. A fallback pass starts at the
same first word as a full one, so the two reads do not depend on the coming
decision.

When ``j`` is the last macroblock of the slice, the second candidate is the
first word of the next slice, in the first macro of the write bank. That read
is issued only while the write bank is full, when the DCT is stalled and
cannot write it. Otherwise the read is not issued and, if the decision closes
the slice, the quantizer waits for the swap and reads the word then. The
outcome of the pass is the same in both cases.

6.3 Output FIFO writes against its read side
--------------------------------------------

The output FIFO is a two-port macro, written by the packer on ``core_clk`` and
read on ``tx_clk``. A slice's region starts at the address after the previous
slice's last code word and spans 256 words, which is the largest budget. A
slice starts only when the FIFO has room for 256 words, so its region holds
no unsent word. The packer writes only inside the current slice's region, and
its re-encodes move the write pointer back within it.

When a slice closes, the packer writes the header to the slice's first
address, and only after that write increments the count of closed slices. The
count crosses to ``tx_clk`` in Gray code, one step at a time. The read side
reads a slice only after the count has crossed, so any word that it reads
was written at least two ``tx_clk`` edges earlier and is not written again
before it has been read. A write and a read of one address never occur
together, and the order of writes and reads on different addresses is free.

6.4 Configuration packet against a start of frame
-------------------------------------------------

A packet is written into the pending copy of the configuration as soon as its
last word is parsed and found legal. At each start of frame the parser copies
the pending copy into the frame copy and takes the frame size from it. The
back end copies the frame copy into its active copy when it starts that
frame's first slice. Packets are never held. The table below gives the frame
that a packet configures.

=========================================================  ============================
Packet's last word is parsed                               Configures
=========================================================  ============================
before a start of frame                                    the frame that it starts
after a start of frame                                     the frame after
inside a frame that is then dropped                        the frame after the drop
=========================================================  ============================

A start of frame inside the 35 payload words is taken as payload. Two packets
before one start of frame leave the later one in force, and a dropped packet
leaves the earlier one. The parser pops nothing in the cycle in which it checks
a finished packet, so a start of frame right behind a packet sees it.

A start of frame waits at the head of the input FIFO only while the frame copy
of the current frame is untaken and that frame has passed its first 1,024
sample beats. Its first slice is then complete, and the back end will start it
without further input, so the wait cannot deadlock. It lasts at most until the
back end has finished the previous frame's last slice, which takes at most
2,164 ``core_clk`` cycles (4 x 541, a first pass, a full re-encode and a
fallback pass for each macroblock) plus any wait for room in the output FIFO.
A frame that is dropped before its first 1,024 beats has no complete slice,
and the next start of frame overwrites its frame copy. After ``core_rst_n``
the frame copy holds the reset configuration and is taken.

6.5 Reset against traffic
-------------------------

Each raw reset (``mem_rst_n``, ``core_rst_n``, ``tx_rst_n``) asserts
asynchronously and is synchronized into its own domain as a reset request. The
request stops the domain's own port. It is synchronized into each neighbouring
domain, which stops its own port, flushes its side of the shared FIFO and
acknowledges. The domain's internal reset asserts once all neighbours have
acknowledged. The request stays up until the internal reset has been applied,
so a raw pulse that is shorter than the exchange still resets the whole domain.
A pulse must last at least two cycles of the domain's clock to be seen. After
the request drops, the internal reset releases and each neighbour resumes two
of its own cycles after it sees the drop.

The bounds in the table below count three rising edges of the receiving clock
for each two-flop synchronizer and one edge for each register stage after it.
"Own" edges are those of the reset's domain, and "neighbour" edges those of
the domain across the FIFO. For a pulse shorter than the exchange, the release
bounds count from the assertion of the internal reset instead of the raw
release.

=========================================  ===================  =====================
Event                                      Bound                Longest case
=========================================  ===================  =====================
own port stopped after the raw assertion   5 own edges          67 ns (``tx_rst_n``)
neighbour port stopped                     4 own + 4 neighbour  88 ns (core to tx)
internal reset asserted                    8 own + 6 neighbour  158 ns (``tx_rst_n``)
own port free after the request drops      4 own + 6 neighbour  115 ns (``core_rst_n``)
request dropped after the raw release      4 own edges          54 ns (``tx_rst_n``)
neighbour port free after the raw release  4 own + 6 neighbour  115 ns (core to tx)
=========================================  ===================  =====================

The three tables below give what each port does when one reset is used alone.
All beats and words in flight across the reset's FIFOs are discarded by the
flush, whichever edge took them.

The first table is for ``mem_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 28 18 36

   * - Port
     - Cycle of assertion
     - During reset
     - First cycle after release
   * - ``in_ready``
     - unchanged, low within 5 ``mem_clk`` edges
     - low
     - low, high again within 8 ``mem_clk`` and 6 ``core_clk`` edges (111 ns)
       after the release
   * - ``out_valid``, ``out_data``
     - unchanged
     - unchanged
     - unchanged
   * - ``stat_overflow``
     - unchanged, one pulse later if a frame or a packet is in progress
     - one pulse at most
     - normal
   * - ``stat_frame_done``
     - unchanged
     - normal
     - normal

A frame is in progress from the parsing of its start of frame to the parsing
of its last sample, and a packet from its header to the write of the pending
configuration. A flush that cuts a frame, a packet or both gives one pulse.
A packet that is cut leaves the pending configuration as it was. The slices
of the dropped frame are sent as section 2.3 gives. A beat offered in the
first cycle after the release waits for ``in_ready`` and is then taken once.
Samples before the next start of frame are dropped (section 2.3).

The second table is for ``tx_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 28 18 36

   * - Port
     - Cycle of assertion
     - During reset
     - First cycle after release
   * - ``out_valid``
     - unchanged, low within 5 ``tx_clk`` edges, with or without a transfer
     - low
     - low until the slice with which output resumes (below)
   * - ``out_data``
     - unchanged
     - not defined
     - not defined until that slice's header
   * - ``in_ready``
     - unchanged
     - unchanged
     - unchanged
   * - ``stat_frame_done``
     - unchanged
     - no pulse for a frame whose output is discarded
     - normal from that frame on

A slice that is being sent when ``out_valid`` falls is cut short and not
completed. Output resumes with the first slice of a frame whose first slice
the back end starts after the core has resumed, so every frame whose start of
frame is taken after the release is sent whole. The first word after the
reset is a header with bit 31 set. If ``out_ready`` is high in the first cycle
after the release, no word moves until that header is offered.

The third table is for ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 28 18 36

   * - Port
     - Cycle of assertion
     - During reset
     - First cycle after release
   * - ``in_ready``
     - unchanged, low within 4 ``core_clk`` and 4 ``mem_clk`` edges (64 ns)
     - low
     - low, high again within 4 ``core_clk`` and 6 ``mem_clk`` edges (79 ns)
   * - ``out_valid``, ``out_data``
     - unchanged, no new slice within 4 ``core_clk`` and 4 ``tx_clk`` edges
       (88 ns)
     - slice being sent completed with zero words, then low
     - low until the first slice of the first frame after the reset has
       closed
   * - ``stat_frame_done``, ``stat_overflow``
     - unchanged, low within 5 ``core_clk`` edges
     - low
     - low until new events

A slice is being sent from the cycle in which its header is first offered
(``out_valid`` high with the header on ``out_data``). A slice that is being
sent when the ``tx_clk`` side sees the request keeps its length of
``budget_words`` words. From some word on, all of its remaining words are
zero, and the words before that are its own. Every closed slice whose header
has not been offered by then is flushed. The configuration returns to its
reset values, and the parser waits for a start of frame. A beat offered in the
first cycle after the release waits for ``in_ready`` and is then taken once.

Resets may overlap in any order and combination, and each domain acknowledges
its neighbours' requests while it is itself in reset, so any overlap
completes. All three clocks must run while any reset is used. All three raw
resets must be asserted together at power-up, because the synchronizer and
handshake flops have no reset of their own and settle only while the raw
resets are held.

A raw reset must not be asserted again until it has been released for at
least 120 ns and at least 280 ns have passed since its previous assertion, so
that the previous acknowledge has dropped. These spacings hold at the rated
clocks of section 1. When any functional clock runs slower, they become 9 and
21 cycles of the slowest functional clock.

6.6 Independent events
----------------------

``stat_frame_done`` and ``stat_overflow`` can pulse in the same cycle, and
each counts its own event. A beat on the input stream and a word on the output
stream are independent, and their order is free. In mode ``shift`` the
streams are not used, and ``scan_mode`` selects ``scan_clk`` at all three
functional clock ports. The raw resets must be held high during shift,
because their synchronizers are bypassed.
