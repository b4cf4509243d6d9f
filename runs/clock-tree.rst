Clock tree and hold
===================

The trees were built on the frozen RTL placed in the derived outline (230.472 x 153.630 um, 52.9% after detailed placement). Every run in this record starts from the same ``3_place.odb`` and uses OpenROAD's tree builder with LVT buffers, clock wires estimated on M5, and the SRAM clock pins hung on the register tree once it is built. Figures are from the flow's own repair at SS and FF with placement parasitics, unless a row says global route.

The first trees
---------------

With the chains stitched by location at global placement, the tree gave the core registers arrivals from 506 to 717 ps at SS. Neighbours on a chain sat on different branches, so almost every shift path broke hold:

.. code-block:: text

   [INFO RSZ-0046] Found 11188 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2669 hold buffers.
       final |      56 |    2669 |   0 |    +5.5% | -57.827 | -528.249 | m_axis_tkeep[10]$_SDFFCE_PN0P_/SI

Inside one leaf net the arrivals differ by 0.3 ps (median) to 4 ps (90th percentile) over 1,324 leaves, so the spread lies between leaves, not within them. We reorder the chains once the tree is built: the chains keep their ports, lengths and lockup latches, their content follows the leaf nets in the same sixteen bands, and inside a chain each clock runs from the latest leaf to the earliest. A shift path then never captures later than it launches, apart from the few picoseconds within a leaf, and the flow's hold margin came down from 15 to 5 ps. The reorder added 4% to the placed wire length (HPWL 440 to 460 mm).

Port registers and the root gate
--------------------------------

On the reordered tree, timed after global route, 46 port registers sat more than 50 ps from the mean clock arrival, all of them output registers in the north-east corner (``m_axis_tkeep``, ``m_axis_tlast``) at up to +87 ps. Their clock passed the root gate (``ICGx1`` from the RTL, 100 ps with a 225 ps slew at SS) and leaf buffers 25 to 60 um from their drivers, whose input slew made them take 112 ps. The next tree therefore:

- swaps the root gate for an ``ICGx4``,
- buffers every clock wire over 50 um (``repair_clock_nets -max_wire_length 50``, 64 buffers in 45 nets),
- puts one or two ``BUFx2`` in front of each leaf of port registers that arrives more than 25 ps before the mean (17 leaves).

Feeding the late leaves from one level higher was tried and dropped: the longer wire made them 40 ps later still.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold endpoints before repair
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Port registers over 50 ps from the mean (SS / FF)
   * - chains by location
     - 11,188
     - 2,669
     - -14.5
     - -57.8
     - -
   * - chains by leaf
     - 2,451
     - 9
     - -15.0
     - -23.8
     - 46 / 47 (global route)
   * - chains by leaf, ``ICGx4`` root, long wires buffered
     - 2,483
     - 235
     - +1.4
     - +5.0
     - 33 / 22 (placement)
   * - as above, early port leaves delayed (committed flow)
     - 2,485
     - 238
     - +1.4
     - +5.0
     - farthest leaf 78.2 ps from the mean (tree stage)

The committed flow then routed globally with no overflow (22.1% of the resources used). Repair at global route found 164 hold endpoints and added 24 buffers, and left setup at +0.75 ps and hold at +5.0 ps:

.. code-block:: text

   Total          4300915        950043           22.09%             0 /  0 /  0
       final |       4 |      84 |       30 |      0 |     7 |    +0.0% |    0.747 |    -3921.7 |        0.0 |      0 | u_edit_path.u_matcher.suppress_level\[3\]$_SDFFCE_PP0P_/D
   [INFO RSZ-0032] Inserted 24 hold buffers.

What is still open
------------------

- The latest port leaves (``m_axis_tkeep`` and ``m_axis_tlast``, in the north-east corner) stay about 75 ps after the mean at SS. Nothing in this flow makes a leaf earlier without making another later.
- The tree builder's own balance between gated and ungated branches was not changed. It inserts about 70 delay buffers in front of the ungated registers to match the gated branches.
- Delay cells (``HB1xp67`` to ``HB4xp67``) are freed for hold repair from the tree onwards, which the platform's don't-use list bars. Their routing was not looked at separately.
- The four ``fakeram_256x128`` macros (``u_mem00`` to ``u_mem03``) hang on leaf nets whose drivers are 65 to 76 um away, because no leaf of ungated registers lies closer. That wire is not buffered, since the long-wire repair runs before the SRAM pins are joined.
