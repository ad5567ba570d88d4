Cross-level checks on the placed block
======================================

The flat timing, clock tree and IR sum checks were run on the placed
netlists of ``pce_port`` (``port_place_3``) and ``pce_top``
(``top_place_4``). No level had a clock tree or extracted parasitics, so flat
timing used ideal clocks and no wire delays, and the clock tree check timed
the unbuffered clock nets. None of these figures is final.

::

    make flat-timing CROSS_STAGE=place     4 sessions, 73 s
    make clock-tree CROSS_STAGE=place      8 s
    make ir-share                          1 s

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Hold violations
     - Setup across a partition edge (ns)
     - Hold across a partition edge (ns)
   * - func
     - slow
     - 1.014
     - -0.739
     - 1168
     - 3.539
     - 0.276
   * - shift
     - slow
     - 20.018
     - -0.739
     - 1168
     - 23.039
     - 0.276
   * - func
     - fast
     - 2.572
     - -0.307
     - 1178
     - 3.958
     - 0.082
   * - shift
     - fast
     - 20.485
     - -0.307
     - 1178
     - 23.458
     - 0.082

::

    flat_timing:   hold   -0.739 ns  u_merge.u_buffer.bank_wdata[127]$_DFF_P_/Q -> u_merge.u_buffer.u_bank0_high.u_macro/A_DIN[63]
    flat_timing:   setup    1.014 ns  u_merge.u_buffer.u_bank1_high.u_macro/A_DOUT[8] -> u_merge.u_buffer.rdata_q[200]$_DFF_P_/D

Every session fails on hold, and the worst endpoints are the ``A_DIN`` pins of
the burst buffer macros. Their input hold is met by the delay cells that the
clock tree stage adds, which the placed netlist does not have yet. Setup is
met in every session, and every path across a partition edge meets setup and
hold.

The clock tree check reached every sink: 4,332 top flops, 3,586 flops in each
partition, 16 macros and 197 ``ring_clk`` flops. On the unbuffered nets the
``core_clk`` insertion was 27.853 ns and the skew 7.736 ns, against limits of
5.1 ns and 0.6 ns, as expected before a tree is built. The IR sum check failed
because neither level had a sign-off report with the ir check yet.

Not checked: anything with a built clock tree or extracted parasitics, and the
IR sum on real figures.
