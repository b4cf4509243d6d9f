Release 1.1: one make signoff from an empty build folder
=========================================================

Release 1.1 is the block of the tenth pass, built once more for hand-off. Its RTL, constraints and flow are those of commit d7f82d5, which differs from the tenth pass's commit 2a7f867 in the idle-ratio check's script and the README only. The release asks that GDS, LEF, the timing models, the strap plan and the power figures all come from one clean rebuild, so every hand-off table is now written by a generator from the build's own output, and a package target collects the views and notes with a manifest.

.. list-table:: Runs of the release
   :header-rows: 1

   * - Run
     - Change
     - Reached
     - Outcome
   * - ``rel11``
     - commit d7f82d5 in a fresh clone with an empty build folder, ``make signoff THREADS=8`` in one piece, nothing else running
     - GDS, sign-off, views and every one of our own checks
     - 96 min 45 s, exit 0, peak 28.4 GB; SIGNOFF PASS with 28 checks; every one of our own checks passes
   * - ``rel11``, release bars
     - ``make release`` (``signoff run signoff/jihlava_psr.toml --release``) on the same build folder
     - sign-off
     - SIGNOFF PASS, 29 checks, the record check among them
   * - ``rel11``, notes and package
     - the checkout moved to commit e833a12 and then to the notes commit; the views read back again, the idle-ratio check with its peak test, the track shares, the drop map, ``make notes``, ``make package``, ``make check-package``, ``make package-fault``
     - hand-off package
     - the notes and a package of 35 files; the package check passes, and fails on a copy with one pin moved

The build
---------

``make signoff THREADS=8`` ran in a fresh clone of commit d7f82d5 whose ``build`` folder was an empty folder of its own, with no other run on the machine. It reached GDS in 46 min: synthesis 1 min 19 s, placement 3 min, clock tree 3 min 44 s, global route with its repairs 7 min 46 s, detailed route 18 min 37 s on 14 threads (peak 28.4 GB), then the ECO and the final stage. The tree and the global route repeated ``main10``'s and ``clean12``'s to the figure (the same three clock-reach buffers, 315 hold buffers for 333 endpoints, 626,243 um of global route). The detailed route did not: 15,479 violations after its first pass (``clean12``: 15,234), 0 after its fifth.

.. code-block:: text

   [INFO FLW-0990] Extracted slack: setup 25.5 ps, hold 6.1 ps
   [INFO FLW-0997] 60 clock cells swapped to SLVT, latest port register u_clock_island.reset_released$_DFF_P_/CLK at +40.5 ps
   [INFO FLW-0945] 1 private clock cells swapped to RVT, earliest port register u_emit.u_merger.enc_bytes[18]$_DFF_P_/CLK at -42.3 ps
   [INFO FLW-0985] 354 cells swapped to RVT for hold, worst hold slack 15.0 ps
   [INFO FLW-0960] 3 load pins over 300 ps of slew at the slow corner, worst u_edit_path.edit_ancestor_codes[424]$_DFF_P_/SI at 318.9 ps
   [INFO FLW-0963] u_edit_path.g_table\[1\].u_table.value_length\[147\]$_DFF_P_ (SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL): slew 318.9 to 277.0 ps, hold through it 44.5 ps

Sign-off, the first step of ``make signoff``, gave SIGNOFF PASS:

.. code-block:: text

   setup/func/SS   0.025738 ns, u_edit_path.edit_path_length[20]$_DFF_P_/QN to _89060__local_1/ENA
   hold/func/FF    0.015 ns, u_emit.u_merger.record_ring[2][54]$_DFF_P_/QN to u_emit.u_merger.record_ring[2][45]$_DFF_P_/SI
   hold/func/TT    0.024012 ns; hold/func/SS 0.03557 ns
   port_skew/func/SS/clk_core  0.042304 ns (at most 0.05), u_emit.u_merger.enc_bytes[18]$_DFF_P_/CLK at 0.3656, mean 0.4079
   slew/func/TT    46.992 ps (at most 60); 0 of 11383 pins over
   slew/func/SS    0 pins over; worst u_edit_path.g_table[1].u_table.field_number[201]$_DFF_P_/SI 0.2938 ns (at most 0.32)
   drop/VSS        1.9381 % (at most 2.4), 13.6 mV at u_mem10.u_ram (5.26, 133.392)
   drop/VDD        1.6656 % (at most 2.4), 11.7 mV at clkbuf_leaf_173_clk (164.43, 49.95)
   SIGNOFF PASS jihlava_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks in the same ``make signoff`` all passed: floorplan (53.0% placed), cell mix (SLVT 5.8% of cells), clock tree at SS, TT and FF (at SS mean insertion 407.9 ps, skew 78.5 ps, farthest port register +40.5 ps; at TT register clock-pin slew 47.0 ps at worst, 0 of 11,381 over 60), views (models within 8.9 ps functional and 16.4 ps scan at SS), peak power (traffic 78.17 mW, 1.67% and 1.94%; BIST 71.11 mW, 1.50% and 1.76%), scan shift (32 chains, 0 mismatches), four-state, copy limit and idle ratio (1.6%).

Two clean routes of one design
------------------------------

``clean12`` and ``rel11`` built the same RTL, constraints and flow from empty build folders at the same thread counts. Everything up to the detailed route came out the same. The detailed routes differed, and with them every figure after:

.. list-table:: Two clean routes of one design
   :header-rows: 1

   * - Figure
     - ``clean12``
     - ``rel11``
   * - Violations after the router's first pass
     - 15,234
     - 15,479
   * - Detailed route time, 14 threads
     - 25 min
     - 18 min 37 s
   * - Setup, func and mbist at SS
     - +27.2 ps
     - +25.7 ps
   * - Hold at FF, every mode
     - +15.0 ps
     - +15.0 ps
   * - Hold at TT and SS
     - +23.8 and +35.2 ps
     - +24.0 and +35.6 ps
   * - Port registers from the mean at SS
     - 42.8 ps
     - 42.3 ps
   * - Register clock-pin slew at TT
     - 48.2 ps
     - 47.0 ps
   * - Worst data slew at SS
     - 293.1 ps
     - 293.8 ps
   * - Drop at peak, VDD and VSS
     - 1.68% and 1.94%
     - 1.67% and 1.94%
   * - Power at peak
     - 78.17 mW
     - 78.17 mW
   * - SRAM clock-pin slew at TT (our own check)
     - 43.4 to 74.8 ps
     - 50.1 to 78.8 ps

Hold at FF sits on the ECO's 15 ps margin in every route, since the ECO repairs to it. Setup moved by 1.5 ps, within the run table's spread of earlier routes of one global route (up to 3.9 ps of hold at SS between ``main10`` and ``clean12``).

Release bars
------------

``make release`` ran ``signoff run signoff/jihlava_psr.toml --release --out build/signoff/release`` on the same build folder, after ``make signoff`` had ended. Under the release bars nothing may be open, and the record check holds the main figures to ``runs/signoff.csv``, which the first step had written:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 164 s
   PASS  clocks       33 of 33 items passed, 586 s
   PASS  drc          3 of 3 items passed, 606 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS jihlava_psr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Notes and package
-----------------

The hand-off tables were then written from this build folder. The checkout of ``rel11`` moved to commit e833a12, which adds the generators, the package targets and the idle-ratio check's peak test, and changes no input of any stage: every stage stamp stayed as it was, and ``make release``, ``make check-views`` and ``make idle-ratio`` found the block up to date. In that order, without a rebuild:

- ``make check-views`` read the views back again with the script that writes its report for the notes, with the same figures as in ``make signoff`` (models within 8.9 ps functional and 16.4 ps scan at SS, 6.4 and 13.8 ps at FF).
- ``make idle-ratio`` ran the check again with the peak test's traffic part. Its wrapper had changed, so the model was built again (1,969 s). Idle 0.314 mW against 19.186 mW sustained, 1.6%, and 17.219 mW of cells in the peak test's traffic part. The model prints the bench's marks 5 ns before the sign-off simulation does (6,212.5 against 6,217.5 ns, with the same 3,183 ns of length), so the power note's generator matches the two windows by length and by a start within 10 ns. It failed on the first try, when it asked for equal windows, and it fails on a window that starts 25 ns before sign-off's and runs 20 ns longer.
- ``make grid-tracks``, ``make ir-map RUN=rel11 BUILT=d7f82d5``, ``make notes RUN=rel11 BUILT=d7f82d5``, ``python3 scripts/path_excerpts.py`` and ``make picture``. The placed picture came out identical to ``clean12``'s, since placement repeats.

Commit ab990f5 holds the notes so made. At that commit ``make package RUN=rel11 BUILT=d7f82d5`` collected 35 files, and its manifest is committed as ``runs/release-1.1.manifest``:

.. code-block:: text

   package /var/cache/jihlava_psr/rel11/package: 35 files, run rel11, built from d7f82d5, commit ab990f5
   stamps 8 stages, 71 sources equal to commit ab990f5

``make check-package`` held the package to its manifest and read its views back as collected, into a work folder of its own:

.. code-block:: text

   manifest: 35 files, run rel11, built from d7f82d5, commit ab990f5
   model SS: 1616 port checks, largest differences functional +8.9 ps (ahb_hrdata[25] setup), scan -16.4 ps (scan_in[27] setup)
   VIEWS CHECK PASS
   PACKAGE CHECK PASS

``make package-fault`` copied the package, moved ``s_axis_tdata[0]`` in the abstract from the west edge to the east, and ran the same check on the copy, which failed on both the manifest and the read-back:

.. code-block:: text

   FAIL abstract: s_axis_tdata[0] is on M4 at (232.248, 18.0), planned on the west edge on M4
   FAIL abstract: an obstruction on M4 covers pin s_axis_tdata[0]
   VIEWS CHECK FAIL
   FAIL jihlava_psr.lef differs from MANIFEST (size 182763, listed 182756)
   PACKAGE CHECK FAIL
   PACKAGE FAULT CAUGHT

The generators were seen to fail on bad inputs while they were written: the integration notes' generator on a LEF without a pin, a report without the verdict, a renamed pin, a missing clock arrival and a budget that does not add up; the power note's on idle-ratio figures without the peak run, a drop map from another run, a commit whose constraints differ from the sign-off runs', a bad strap line and a missing layer of track shares. Each stopped with an error and wrote nothing.

What was not done
-----------------

- The idle-ratio figure and the views' report in the notes come from the checks run again on the block after ``make signoff``, with the scripts of commit e833a12, not from the runs within it. Both gave the same figures as the runs within it.
- The SRAM clock pins read 50.1 to 78.8 ps of slew at TT on this block (above); no limit covers them, and release 1.1 leaves them as they are.
- No rebuild of commit ab990f5 itself was made. It differs from d7f82d5 in scripts, notes and the idle-ratio wrapper, and in no input of a stage.
