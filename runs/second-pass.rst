Second pass: denser grid and repair margins
===========================================

The first full sign-off run (run record "First full sign-off run") left five classes of miss. This pass puts into the flow every fix that its reports justified, and rebuilds the block from synthesis with them:

- the power grid from the run record "Power grid and static IR drop" (M6 every 5.4 um, M7 0.544 um wide every 5.4 um, SRAM M5 straps 0.312 um every 2.7 um, M8 and M9 pairs every 12.5 um),
- repair margins of 30 ps for setup, 15 ps for hold and 20% for slew and capacitance, because extraction took about 40 ps of setup, 11 ps of hold at FF and up to 69 ps of slew from the flow's estimates,
- the SRAM clock pins joined to the register tree before the long clock wires are buffered, so that their 64 to 76 um wires are buffered too.

The RTL, the synthesis and the outline are unchanged in this pass. The synthesis change that pairs every register with the RTL (see the plan's Clocking section) was committed after this pass had started, so it is not in it. It was tried through global placement alone, where sign-off's rtl check passed on the synthesized and the placed netlists.

A try that failed
-----------------

The first version of this pass also buffered every clock wire over 30 um instead of 50 um, to bring the 49 clock pins with more than 60 ps of slew at TT under the limit. It inserted 503 buffers in 271 nets (70 in 53 at 50 um), which spread the leaf arrivals. Hold endpoints before repair rose from 2,485 to 5,865, and the farthest port register moved to 124 ps from the mean. We went back to 50 um. Before that, the tree step stopped once with ``EST-0104`` (inconsistent parasitics), because the SRAM pins had been joined by odb without new estimates; the hook now estimates again before the repair.

Results
-------

Figures are from the flow's own reports at SS and FF, with placement parasitics at the tree stage and global-route parasitics at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass
     - This pass
   * - Leaves of port registers delayed, farthest from the mean
     - 17, 78.2 ps
     - 16, 62.9 ps
   * - Tree stage: hold endpoints before repair, hold buffers
     - 2,485, 238
     - 5,568, 216 (margin 15 ps, was 5)
   * - Tree stage: setup WNS, hold WNS
     - +1.4 ps, +5.0 ps
     - +30.1 ps, -3.0 ps (one endpoint, ``m_axis_tlast``)
   * - Global route: overflow, resources used
     - 0, 22.1%
     - 0, 23.4% of a 5% smaller total
   * - Global route: setup WNS, hold WNS, hold buffers
     - +0.75 ps, +5.0 ps, 24
     - +30.1 ps, +15.0 ps, 152
   * - Detailed route: violations after passes 1 to 4
     - 22,896, 2,731, 1,552, 10
     - 23,807, 3,050, 1,864, 65

Detailed routing ran about 20% slower than in the first pass. Its later passes left 14 and then 10 violations, and it was still in its seventh pass when the run was stopped. The block of this pass was therefore not finished, and no sign-off run has read it. Every sign-off figure in the README still comes from the first pass.

Not checked
-----------

- Whether the denser grid routes clean. Detailed routing had 10 violations left, and we did not look at where they lie.
- The IR drop, slew, clock slew and timing of this pass after extraction.
- The 49 clock pins over 60 ps of slew at TT, which this pass does not address.
