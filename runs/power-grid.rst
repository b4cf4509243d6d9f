Power grid and static IR drop
=============================

The first full sign-off run on the routed block (run record "First full sign-off run") measured a static drop of 6.57% on VDD and 6.33% on VSS at the peak workload (73.8 mW), against the limit of 2.4% at peak, which is 3% at 1.25 times peak. Every part of the core dropped by 2 to 5%, so the grid as a whole was too weak, not one corner of it:

.. code-block:: text

   fail drop/VSS: 6.3273 % (at most 2.4), 44.3 mV at u_mem07.u_ram (124.692, 25.536)
   fail drop/VDD: 6.5729 % (at most 2.4), 46 mV at u_mem06.u_ram (97.972, 25.92)
   note: static, with ideal supplies: VSS at the 42 points of power.sources; VDD at the 48 points of power.sources

Method
------

We rebuilt the grid on a copy of the routed database (``6_final.odb``) for each candidate and solved it with OpenROAD's ``analyze_power_grid``, with the instance powers and layer resistances of that sign-off run and the same feed points under the bumps. Signal wires were left in place, since the solver reads only the supply nets. With the committed grid rebuilt this way the drop was 6.57% on VDD and 6.28% on VSS, against 6.57% and 6.33% in sign-off, so the comparison between candidates holds. The scripts and results of this study stay in the build folder and are not committed. Each candidate took about a minute.

Candidates
----------

Widths and pitches are in um. M8 and M9 carry the bump straps only unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - M5
     - M6
     - M7
     - SRAM M5
     - M8 and M9
     - VDD drop
     - VSS drop
   * - 0.12 at 10.8
     - 0.288 at 10.8
     - 0.288 at 21.6
     - 0.12 at 5.4
     - bump straps
     - 6.57%
     - 6.28%
   * - 0.12 at 5.4
     - 0.288 at 10.8
     - 0.288 at 21.6
     - 0.12 at 5.4
     - bump straps
     - 6.41%
     -
   * - 0.12 at 10.8
     - 0.288 at 10.8
     - 0.288 at 5.4
     - 0.12 at 5.4
     - bump straps
     - 3.84%
     -
   * - 0.12 at 10.8
     - 0.576 at 10.8
     - 0.576 at 10.8
     - 0.12 at 5.4
     - bump straps
     - 2.93%
     -
   * - 0.12 at 10.8
     - 0.288 at 5.4
     - 0.544 at 2.7
     - 0.12 at 5.4
     - bump straps
     - 2.00%
     - 2.60%
   * - 0.12 at 10.8
     - 0.544 at 5.4
     - 0.544 at 5.4
     - 0.12 at 5.4
     - bump straps
     - 1.99%
     - 2.71%
   * - 0.12 at 10.8
     - 0.288 at 5.4
     - 0.544 at 2.7
     - 0.312 at 2.7
     - bump straps
     -
     - 2.29%
   * - 0.12 at 10.8
     - 0.288 at 5.4
     - 0.288 at 5.4
     - 0.312 at 2.7
     - a pair every 12.5
     - 1.68%
     - 2.19%
   * - 0.12 at 10.8
     - 0.288 at 5.4
     - 0.544 at 5.4
     - 0.312 at 2.7
     - a pair every 12.5
     - 1.53%
     - 1.92%
   * - 0.12 at 10.8
     - 0.288 at 5.4
     - 0.544 at 2.7
     - 0.312 at 2.7
     - a pair every 12.5
     - 1.44%
     - 1.62%

What the study shows:

- The drop sits in M6 and M7, which carry the current sideways from the bump straps, 50 um apart, to the M5 straps. Halving the M5 pitch gained almost nothing, while halving the M7 pitch alone took VDD from 6.57% to 3.84%.
- Once M6 and M7 are dense, the worst VSS point moves to the corner macro ``u_mem10`` (top left), about 60 um from the nearest VSS bump. Wider, denser M5 straps over the macros and M8 and M9 straps between the bump groups serve it. M8 and M9 carry no signals, so their straps cost no routing tracks.
- Widening M6 beyond 0.288 um at a pitch of 10.8 um gains less than halving its pitch, and PDN accepts only the layer's own widths (0.288, 0.416 and 0.544 um on M6 and M7).

Chosen grid
-----------

We chose the row with M7 at 0.544 um every 5.4 um: 1.53% on VDD and 1.92% on VSS, leaving 20% of the limit on VSS for the changes in power that a new layout brings. It blocks about 14% of the M6 tracks (7% before) and 24% of the M7 tracks (7% before). The routed block used 15% of M6 and 2% of M7 in signal wires, so neither layer is short. The denser M7 row at 2.7 um was not taken, because it would block 45% of M7 for a further 0.3 points.

Not checked
-----------

- The new grid's drop on its own layout. It needs the block placed and routed again with it, and a new sign-off run.
- DRC of the wider M7 straps and their vias to M6 and M8, which only the sign-off deck shows.
- Current density. ASAP7's technology LEF gives no limits.
