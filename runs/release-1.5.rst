=============
Release 1.5
=============

.. ----------------------------------------------------------------------
.. release-1.5.rst   record of the release runs of venc, one layout
.. ----------------------------------------------------------------------

1 Fault in the output FIFO
==========================

With two closed slices waiting and the link stalled, a ``core_rst_n`` sent
the second slice, which had not started at the port, at its full length
with its code words cut to zeros. The read side of ``venc_out_fifo`` reads
the next slice's header as soon as the skid buffer has room, so one or two
words of the slice on the port can still wait in the output register and
the skid buffer when that header is read. The read side set ``zero_fill``
for any phase but ``IDLE`` when it saw ``tx_flush``, and the header in the
flight register or the skid buffer was then offered once ``out_ready``
rose. The interface specification (section 6.5) flushes every closed slice
that has not started, and a slice starts when its header is offered.

The mend (``e1fd303``) marks each word in the flight register and the skid
buffer that is a header. When ``tx_flush`` finds a marked header there, the
header and the words behind it are dropped, the sequencer returns to
``IDLE`` without zero fill, and only the slice whose header has reached the
output register is completed with zero words. The module is shared by the
release and the grade.

The testbench gained two sets of scenarios in the ``reset_core`` run
(checks document, section 8). The table below gives their verdicts on the
output FIFO before and after the mend, from the bench built by the sign-off
command (``signoff run signoff/venc.toml --only lock,design,bench``) and the
scenarios played alone.

=======================  ==================================  ===========  ===========
Scenario                 Slice 1's header when the flush     Before       After
                         begins
=======================  ==================================  ===========  ===========
``reset_stall_1``        in the skid buffer                  fail         pass
``reset_stall_2``        in the skid buffer                  fail         pass
``reset_stall_3``        not read                            pass         pass
``reset_sweep_stop_0``   not read                            pass         pass
``reset_sweep_stop_1``   in the flight register              fail         pass
``reset_sweep_stop_2``   in the skid buffer                  fail         pass
``reset_sweep_run_1``    in the flight register              pass         pass
``reset_sweep_run_2``    offered, completed with zeros       pass         pass
=======================  ==================================  ===========  ===========

Before the mend the bench stopped the ``reset_core`` run at its first
failing scenario::

    fail run/test=reset_core: BENCH FAIL 350608.6 ns: slice 1: header 0x000600de
      offered after the core_clk reset, where closed slices that had not started
      must be flushed

and ``+test=reset_sweep`` alone gave::

    BENCH FAIL 130487.6 ns: slice 1: header 0x000600de offered after the core_clk
      reset, where closed slices that had not started must be flushed
    bench: sweep offset 1, sink stopped before slice 0's last word: the flush began
      with slice 1's header in flight, slice 1 completed with zero words from word 1

With the mend all twelve runs pass, and the mutant check of the sign-off
command catches 27 of 30 mutants, the same three survivors as before, each
with its proof (``runs/mutants.rst``). Line coverage is 99.35% and branch
coverage 98.60%; the new branches of the mend are all covered.

The case names of the placed resets rest on the reset handshake's timing,
which the bench checks at the ports only where slice 1 is sent. With the
link running, the old FIFO's output at ``reset_sweep_run_1`` cannot be
told from a flush one edge later within the 88 ns bound, so only the
stopped-link scenarios detect the fault. In the stall scenarios the last
words of slice 0 are zero padding, so the bench checks that slice 0 ends at
its full length, and not which of its words were code words.
