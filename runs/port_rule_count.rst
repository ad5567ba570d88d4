Filter rule count
=================

The partition's size was set by the number of filter rules. Three
syntheses of the partition were run with the flow's own synthesis step
(``make synth-port``, ABC area script, ABC buffers removed), at
``NUM_RULES`` 4, 8 and 12 through ``VERILOG_TOP_PARAMS``. Cells were counted
from ``synth_stat.txt`` without buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - ``NUM_RULES``
     - All cells
     - Logic cells
     - Flip-flops
   * - 4
     - 15,715
     - 14,403
     - 3,159
   * - 8
     - 17,526
     - 16,057
     - 
   * - 12
     - 19,462
     - 17,842
     - 4,001

A rule costs about 430 logic cells and 105 flip-flops. Eight rules give
16,057 cells, 57 above the planned 16,000, and seven would give about 15,630,
so ``NUM_RULES`` stays at 8. The runs at 4 and 12 rules used the partition
RTL of about 17:45, and the run at 8 rules the RTL of the flow's placement
run ``port_place_3``. The partition RTL changed in between, by a few hundred
cells at most, which does not move the choice.

The top synthesized to 14,393 logic cells of its own (15,539 in all, 4,529
flip-flops), against a planned 12,000. The specification now plans 14,400.
