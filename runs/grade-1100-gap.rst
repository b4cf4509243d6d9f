Speed grade 1100: the gap on the 1.0 GHz block
==============================================

Before any lever, release 1.3's routed block and release 1.4's changed block, both from run ``rel14``
(commit 1846525), were timed against the grade's func constraints (``grade1100/constraints/func.sdc``:
``clk_core`` at 0.909 ns, setup uncertainty 27.3 ps, the same port delays in ps) at SS, on sign-off's
SS extraction of each block, by ``scripts/timing_groups.tcl``. The same script with release 1.3's own
constraints reads +34.9 ps on ``edit_valid`` to ``u_slot_control.balance[1]``, sign-off's figure for
that block in rel14, so it times the block as sign-off does.

Setup endpoints by path group, release 1.3's block (rel14), grade constraints, SS
-------------------------------------------------------------------------------

"Failing" counts endpoints under 0 ps, "under 100" those under 100 ps; the worst path of each group is
named by its start and end.

.. list-table::
   :header-rows: 1

   * - Group
     - Failing
     - Under 100 ps
     - Worst (ps)
     - Worst path
   * - input ports
     - 45
     - 152
     - -53.4
     - ``edit_valid`` to ``u_slot_control.balance[1]`` (11 endpoints from ``edit_valid``, 33 from ``m_axis_tready``, 1 from ``s_axis_tlast``)
   * - clock-gate enables
     - 57
     - 448
     - -53.3
     - ``u_edit_path.edit_path_length[20]`` to a local gate's ``ENA``
   * - internal, edit path (matcher)
     - 62
     - 328
     - -50.6
     - ``u_matcher.head_depth[3]`` to ``u_matcher.parent_count[52]``
   * - internal, top level (slot registers)
     - 9
     - 190
     - -48.1
     - ``u_matcher.head_kind[0]`` to ``front_entry_count[5]``
   * - internal, emit (merger)
     - 21
     - 429
     - -31.6
     - ``u_merger.chunk2_tag_lane[0]`` to ``u_merger.merge_keep[1]``
   * - internal, ingest (parser loop)
     - 45
     - 947
     - -27.6
     - ``u_parser.loc_copy_n[4]`` to ``u_parser.r_length_bits[19]``
   * - SRAM inputs
     - 0
     - 586
     - +6.9
     - ``u_skid.ring_fill[0]`` to ``u_mem09.u_ram/ce_in``
   * - output ports
     - 0
     - 7
     - +22.6
     - ``m_axis_tuser[3]`` register to its port

239 endpoints fail, the worst by 53.4 ps. On release 1.4's changed block the same run adds the ECO's
``ERROR_COUNT`` detect on spare cells, 4 endpoints of ``u_core_regs``, worst -55.8 ps
(``error_count[17]`` to ``error_count[31]``); the other groups read as above. The sizing accumulator
(``u_edit_path.u_sizing``) has no failing endpoint; its worst reads +70.7 ps.

What the paths show
-------------------

- ``edit_valid`` to ``balance[1]``: the port buffer (``BUFx2``) drives 16 fF at a 107 ps slew and takes
  64 ps, then six levels into the register. The input delay counts from the mean clock arrival at SS,
  late (452 ps), and the capture register's clock arrives early (401 ps): 51 ps of the path go to the
  5% derates on the 424 ps tree and to the register's place in the port window.
- The block was repaired to 30 ps of margin at 1.0 GHz only, so the repair never worked on these paths
  at the grade's period.

Excerpt from ``build/gap/base_909.log`` (run by hand on the rel14 build folder; ``make grade-gap`` runs
the same script on the flow's own extraction of the block that the build folder holds).
