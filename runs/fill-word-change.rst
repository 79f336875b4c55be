==================
Fill word change
==================

.. ----------------------------------------------------------------------
.. fill-word-change.rst   record of the metal-only fill word change
.. ----------------------------------------------------------------------

1 Change
========

The fill word (specification, section 3.6) was made in the metal and via
layers alone on the routed base of release 1.4, the database of run rel8 at
commit ``e831a16`` (base digest ``b92c153f``, 151,863 instances). ``make
fill-word-gds`` ran the patches, the synthesis of the changed copy, the cone
script (``eco/fill_word/cone.tcl``) and the change script
(``eco/fill_word/change.tcl``) at 8 threads in the build folder of that run.
The full report is ``runs/release-1.4/change.txt``.

2 Cone
======

The base and the changed syntheses were cut at every register and macro
pin and compared by instance name. Of 30,296 compared points exactly one
differs, the next state of ``u_parse.parse_overflow``. Its patch is the
old next state masked by a function of eight register outputs, which the
script found as the smallest support that fixes the new value together
with the old one, and proved by SAT against the changed netlist.

=======================================  ==========================================
Item                                     Result
=======================================  ==========================================
changed point                            ``u_parse.parse_overflow`` D
support besides the old D net            ``u_core_reset.flush_q[0]``,
                                         ``u_parse.packet_done``,
                                         ``u_in_fifo.head_data_q[25]`` to ``[30]``
patch cells                              1 ``a21oi_1``, 2 ``inv_1``, 2 ``nand2_1``,
                                         4 ``nor2_1``
spare clusters used                      73 and 74, beside the parser
=======================================  ==========================================

Bits 31 and 24 of the head word drop out of the support. When the old next
state is 1 with no flush and no finished packet, the word is either a
start of frame in a frame (type 0x01) or a control word of unknown type, so
bit 25 high with bits 26 to 30 low leaves only type 0x03.

3 Placement of the patch and routing
====================================

The table below gives the spares used, their distance from the middle of
the base pins that each connects, and the length of the net that each
drives.

==================  =========  =======  ============  ===========  ==========
Spare               Cell       Cluster  Distance um   Output net   Length um
==================  =========  =======  ============  ===========  ==========
spare_73_a21oi      a21oi_1    73       139.3         fill_word_0  139.3
spare_74_inv_1      inv_1      74       107.0         fill_word_1  24.2
spare_73_inv_1      inv_1      73       169.1         fill_word_2  15.2
spare_74_nor2_0     nor2_1     74       104.4         fill_word_3  153.5
spare_74_nand2_0    nand2_1    74       92.1          fill_word_4  152.9
spare_73_nor2_0     nor2_1     73       35.6          fill_word_5  1.9
spare_74_nor2_1     nor2_1     74       163.4         fill_word_6  154.5
spare_73_nand2_1    nand2_1    73       89.4          fill_word_7  4.3
spare_73_nor2_1     nor2_1     73       85.6          fill_word_8  4.1
==================  =========  =======  ============  ===========  ==========

Every other wire of the block was held while the change was routed in a
scratch session, so that a net that only gains a load keeps all of its
shapes and gains a branch. The first route, with Metal3 as the top layer,
left four spacing faults, two of them against base nets (``net16216`` and
``net17839``) that blocked pins of the patch. Those two were released and
routed with the change. The second round left one Metal2 spacing fault
within ``net17839``. The script then took Metal4 as the top layer, which
routed with no fault and no antenna violation. The design rule check of the
window around the change and the antenna check of the whole block found
nothing.

26 nets changed their wiring: the nine patch nets, the old D net of the
register, which keeps its wires and loses only its vias over the D pin
before it joins the patch, the eight support nets, which gain a branch,
six tie nets of the two clusters, which lose the inputs that the patch
took, and the two released base nets. Shapes were removed on Metal1 to
Metal3, Via1 and Via2, and added on Metal1 to Metal4 and Via1 to Via3. The
masks that change are therefore Metal1 to Metal4 and Via1 to Via3, and the
base layers, Via4, Metal5 and the top metals stay as released.

4 Timing through the change
===========================

The table below gives the worst slack through each register of the change
in mode ``func``, before and after, with the extraction of the base flow
(ns).

===============================  =============  =============  =============
Register                         Setup slow     Hold fast      Hold slow
===============================  =============  =============  =============
``u_parse.parse_overflow``       1.975 / 1.266  0.305 / 0.368  0.811 / 1.048
``u_core_reset.flush_q[0]``      1.254 / 1.022  0.211 / 0.228  0.569 / 0.621
``u_parse.packet_done``          2.240 / 2.113  0.197 / 0.236  0.550 / 0.656
``u_in_fifo.head_data_q[25]``    2.041 / 1.954  0.231 / 0.231  0.633 / 0.633
``u_in_fifo.head_data_q[26]``    1.759 / 1.674  0.199 / 0.221  0.557 / 0.616
``u_in_fifo.head_data_q[27]``    1.716 / 1.532  0.200 / 0.225  0.580 / 0.616
``u_in_fifo.head_data_q[28]``    1.653 / 1.535  0.223 / 0.223  0.613 / 0.613
``u_in_fifo.head_data_q[29]``    1.846 / 1.701  0.174 / 0.218  0.484 / 0.606
``u_in_fifo.head_data_q[30]``    1.247 / 1.170  0.368 / 0.389  0.978 / 1.040
===============================  =============  =============  =============

The overflow register loses 0.71 ns of setup to the patch, which is three
gates deep with three wires of about 150 um, and every register keeps more
than 1 ns. No slew, load or fanout fault appears on the changed nets, so no
spare buffer was needed.
