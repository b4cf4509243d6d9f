Jihlava-PSR releases
====================

A release is a block built by one uninterrupted ``make signoff`` from an empty build folder in a fresh clone, judged by ``signoff run signoff/jihlava_psr.toml --release`` on that build, and handed off as the package that ``make package`` collects from it. Git tags do not travel with the repository, so each release is recorded here by its commits.

Release 1.1
-----------

Release 1.1 is signed off under the release bars. Its hand-off tables, package manifest and pictures all come from one build, run ``rel11`` (run record "Release 1.1: one make signoff from an empty build folder").

.. list-table:: Release 1.1
   :header-rows: 1

   * - Item
     - Value
   * - Block built from
     - commit d7f82d5 (RTL, constraints and flow), in a fresh clone with an empty build folder
   * - Release commit
     - ab990f5, which adds the notes generated from that build to the same RTL, constraints and flow; the package was collected at this commit
   * - Build
     - ``make signoff THREADS=8`` (``ROUTE_THREADS`` 14), 96 min 45 s, exit 0, nothing else running on the machine
   * - Sign-off
     - ``--record``: SIGNOFF PASS, 28 checks; ``--release``: SIGNOFF PASS, 29 checks, the record check among them; not applicable: frozen, antenna, rebuilt, levels, faults
   * - Our own checks
     - all pass in the same ``make signoff``: floorplan, cell mix, clock tree, views, peak power, scan shift, four-state, copy limit, idle ratio
   * - Hand-off package
     - ``make package RUN=rel11 BUILT=d7f82d5`` at commit ab990f5: 35 files (GDS, LEF, netlist, late and early Liberty and SPEF at SS, TT and FF, plain SDC of func, shift and mbist at each corner, the integration notes, the power note with its drop map and generated tables, the interface specification) and a manifest of each file's size and SHA-256, copied to ``runs/release-1.1.manifest``; ``make check-package`` passes on it, and fails on a copy with one pin of the abstract moved (``make package-fault``)

The release's figures against the specification's limits, all from run ``rel11``:

.. list-table:: Figures of release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
   * - Setup in func and mbist at SS
     - no violation
     - +25.7 ps (shift +2,472 ps)
   * - Hold in func, shift and mbist
     - no violation, 15 ps of margin asked for
     - +15.0 ps at FF in every mode, +24.0 ps at TT, +35.6 ps at SS
   * - Port registers from the mean clock arrival
     - 50 ps
     - 42.3 ps at SS, 31.3 ps at TT
   * - Register clock-pin slew at TT
     - 60 ps
     - 47.0 ps
   * - Data slew, capacitance and fanout
     - Liberty's limits
     - 293.8 ps at SS (320), 16.7 fF (23.0), fanout 32 (32)
   * - Static IR drop at peak
     - 2.4% (3% at 1.25 times peak)
     - 1.67% VDD, 1.94% VSS; BIST part 1.50% and 1.76%
   * - Power at peak, TT (estimate)
     - the larger of traffic and BIST
     - traffic 78.17 mW, BIST 71.11 mW
   * - Idle to full-load cell power
     - 15%
     - 1.6% (idle 0.314 mW, sustained 19.186 mW)
   * - Cells, buffers and ties aside
     - 96,000 planned
     - 47,877
   * - Die area
     - 36,230 to 36,250 um2
     - 36,242 um2
   * - Models against the block
     - 10 ps functional, 30 ps scan
     - 8.9 ps and 16.4 ps at SS

What stays open in release 1.1:

- The SRAM clock pins are joined to the register tree after the tree is built, so the tree builder neither loads nor balances them. On this block they read 50.1 to 78.8 ps of slew at TT (``u_mem10`` 78.8 ps, ``u_mem00`` 67.9 ps) by our own clock-tree check, where every register clock pin is held to 60 ps. No limit of the specification covers them, and the next release takes them up.
- The detailed router is not repeatable at a fixed thread count, so a rebuild of this commit gives a block that differs in detail (README, Open items).
- DRC is sampled on 77 of 384 windows. ASAP7 has no LVS deck and no antenna rules. The SRAM views are typical only, so every path, power figure and drop that involves a macro is an estimate.

Release 1.0
-----------

Release 1.0 was not signed off. It is commit 6d7d449, whose RTL, constraints and flow are those of commit dfb4bf9 (run record "Fourth pass: the ECO's database, one clock pin and a reset hold in shift"). Its README named a tag ``v1.0``, which never reached the repository.

- ``--record`` gave SIGNOFF OPEN: 26 checks passed, and two misses stood in ``signoff/pending`` with their figures.
- ``--release`` gave SIGNOFF FAIL: 27 checks passed, the record check among them, and slack and clocks failed on the same two misses.
- The misses were hold of -1.1 ps at FF in shift on ``rst_core_n`` into the reset synchronizer's first stage, and 66.1 ps of clock-pin slew at TT on the root gate's enable flop (limit 60). Our own peak check also failed on the BIST part's drop, 2.40% on VDD and 2.77% on VSS against 2.4%.
- Setup was +28.0 ps, the drop at peak 1.54% and 1.94%, and the power at peak 77.94 mW.

The fifth to tenth passes closed the three misses: the reset synchronizer's clock path and first stage, the enable flop's clock pin, and the BIST write data (run records "Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop" to "Tenth pass: the last commit from an empty build folder"). Release 1.0's hand-off tables were typed from its views and are replaced by the generated tables of release 1.1.
