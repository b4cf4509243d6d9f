First integrated bench run
==========================

The first run of the whole block under ``signoff run --only design,bench`` passed 14 of the 16 bench items. Both BIST runs failed on the same check:

.. code-block:: text

   fail run/test=mbist: BENCH FAIL BIST: s_axis_tready high while CONTROL.run is clear or BIST is requested (at 18393500)
   fail run/test=mbist_fail: BENCH FAIL BIST with a fault in u_mem04: s_axis_tready high while CONTROL.run is clear or BIST is requested (at 9862500)

Cause
-----

At the end of a run the BIST sequencer dropped its hold of the ready outputs and pulsed ``finished`` at the same edge, and ``CONTROL.run`` was cleared by ``finished`` one edge later. For one cycle ``s_axis_tready`` was high with ``run`` still set, right after BIST had overwritten the schema table, so a beat could be taken and parsed against a destroyed table.

A second failure in the TAP part of the mbist run came from the bench: a ``trst_n`` pulse 1 ns after Update-DR cancels the request before the core sees it, and the bench still expected the readies to stay low while ``run`` was set.

Fix
---

- ``psr_mbist`` keeps its hold for one cycle after ``finished``, so ``run`` is already clear when the hold ends.
- The bench clears ``CONTROL.run`` before the ``trst_n`` sweep, so a cancelled request leaves the readies to ``run`` alone and the check stays exact.

.. list-table::
   :header-rows: 1

   * - Run
     - design
     - bench items
     - message interval
   * - before
     - 14 of 14
     - 14 of 16
     - 299 cycles
   * - after
     - 14 of 14
     - 16 of 16
     - 299 cycles
