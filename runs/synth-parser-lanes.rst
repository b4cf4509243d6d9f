Parser lanes from the first synthesis counts
============================================

The plan sizes the block with ``PARSER_LANES``: 2 planned, 1 to 3 accepted once trial synthesis gives the area, set to come nearest the planned 48,000 cells. We synthesized the full RTL with the flow's own script (``flow/synth.tcl``: flat, clock gating, scan-ready flops, LVT, RVT and SLVT) at each lane count, at commit 3799129 plus the model change that followed.

.. list-table::
   :header-rows: 1

   * - PARSER_LANES
     - cells
     - area (um2, macros included)
     - bench interval (cycles)
   * - 1
     - 51,766
     - 17,437
     - 345
   * - 2
     - 55,176
     - 17,763
     - 341
   * - 3
     - 58,757
     - 18,170
     - not run

One lane comes nearest 48,000, so ``PARSER_LANES`` is 1. The string-heavy throughput case is bound by the edit packet (289 words) and not by the parser, so the interval moves by only 4 cycles. A lane costs about 3,400 cells: the lanes' byte selects, decoders and their queue.

The count is still 7.8% over the estimate. Following the plan's rule, the planned size is corrected to 52,000 cells rather than cutting logic. The locked bar (at most 1.5 times 96,000 synthesized cells) is far from binding. Most of the excess is flops: the edit tables and match state (about 5,000 flops), and the six-beat output skid buffer (about 1,600) that lets reads issue at full rate under backpressure.
