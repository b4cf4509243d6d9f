Trial placement at 1.0 GHz
==========================

The first clean run of ``make check-floorplan early`` took the RTL with one parser lane from synthesis to detailed placement in 8.7 minutes at 8 threads, on the scripted floorplan (core 233.658 x 155.790 um). We timed the placed database in OpenSTA at SS with placement parasitics, ideal clocks, the func constraints (3% setup uncertainty and 5% derates included) and the scan flops in place.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - synthesis
     - 51,755
     - -
     - -
     - -
   * - global placement
     - -
     - -22.4
     - -152
     - -
   * - detailed placement, after repair
     - 51,478
     - +15.4
     - 0
     - 51.5%

The worst path is the schema lookup loop of the parser, from the schema table's read data to the parser's offset register:

.. code-block:: text

   Startpoint: u_mem10.u_ram (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_ingest.u_parser.loc[11]$_SDFFCE_PN0P_
        0.0    0.0 ^ u_mem10.u_ram/clk (fakeram7_256x32)
      239.8  239.8 v u_mem10.u_ram/rd_out[31] (fakeram7_256x32)
      ...
        8.7  922.9 ^ _86934_/Y (OAI21x1_ASAP7_75t_SL)
                     922.9   data arrival time
                     938.3   data required time
                      15.4   slack (MET)

Placed timing is within the target (no worse than -50 ps), so no RTL change was needed at this stage. SLVT is 6.7% of the placed cells.

What failed or was not checked
------------------------------

- A trial clock tree on the two-lane netlist added 5,520 hold buffers and still left -126 ps of hold on scan-in paths, with -108 ps of setup. The cause is about 215 ps of skew between gated and ungated branches of the core tree. The platform's don't-use list bars the delay cells that would mend hold cheaply. This is the first work of the next pass.
- Routing, DRC, IR drop and the sign-off timing with extracted parasitics were not run.
- The utilization is 51.5%, inside the check's band of 53 plus or minus 2 points, because the RTL shrank after the outline was set. The outline is set again at RTL freeze.
