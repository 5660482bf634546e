r32: the first floorplan with r31's changes, and the clock nets' detours
=========================================================================

r31's floorplan with its three changes (commit f8c0db9): the gaps between
the map band and the bank rows blocked over the pages' whole width, clock
nets on M5 to M7 at global routing, and the standard-cell straps on M5 every
2.7 um and on M7 every 5.4 um. The commit also cut the rows in those gaps in
``compact/floorplan.tcl``; release 1.0's tap step cuts rows under every
blockage anyway, so that code was removed after this run.

What was run
------------

``make compact-grt`` (8 threads) from the floorplan to global routing, then
the IR estimate, the floorplan checks and the triage on the placement, the
clock-tree check on the global routes (``CLOCK_ODB=.../5_1_grt.odb``,
global-route parasitics), and five global routes of the same ``4_cts.odb``
with other settings.

Results
-------

Placement and grid: 76 rows cut out of the band gaps; ``make
compact-check-floorplan`` and ``tests/floorplan/check_placed.tcl`` pass, VDD
and VSS each on one connected grid. Setup at placement in ``func`` at SS,
ideal clocks: +71.9 ps (gain stage 1), no endpoint under 0. IR estimate::

   IR VDD: sign-off 1.42 % x PSM 1.144 / 1.527 = 1.064 %, limit 2.00 %, target 1.42 % met
   IR VSS: sign-off 1.37 % x PSM 1.232 / 1.370 = 1.232 %, limit 2.00 %, target 1.37 % met

Global routing ended with no overflow (M5 24.6%, M6 32.9%, M7 8.7%), and its
repair left setup at +2.7 ps. Its hold repair then found 390 endpoints, the
worst -154 ps on a crossbar flop's scan input, and added 160 buffers. The
clock-tree check on the global routes at SS failed: 472.3 ps of insertion and
224.3 ps of skew (FF: 297.0 and 143.8 ps). On release 1.0's ``5_1_grt.odb``
the same check reads 336.1 and 64.9 ps.

The latest sinks sit behind clock gates in the south row's input pair
channels. The gate ``u_xbar.g_lane[7].g_stage[0].u_gate.u_icg`` at (58.6,
11.2) um drives its gate buffer at (34.5, 12.8) um, 24 um west across banks
5 and 6, and the global route of that two-pin net runs up to y = 36.5 um and
back: the gate (ICGx1) sees 18.1 fF and a 231 ps slew. The branch net above
it has 35 um of half perimeter and about 238 um of guides. Over the banks only
M6 runs east and west, so nets between the pair channels of a row either take
M6 there or detour through the gaps by the map band.

.. list-table:: Global routes of the same tree, clock-tree check at SS
   :header-rows: 1

   * - setting
     - overflow
     - insertion (ps)
     - skew (ps)
   * - clock nets on M5 to M7, adjustment 0.25 (this run)
     - 0
     - 472.3
     - 224.3
   * - clock nets on M2 to M7
     - 0
     - 574.6
     - 303.6
   * - clock nets on M4 to M7
     - 0
     - 488.3
     - 234.0
   * - M5 to M7, M6 adjustment 0.10
     - 0
     - 361.3
     - 116.5
   * - M5 to M7, M5 to M7 adjustment 0.10
     - 0
     - 366.4
     - 112.2

.. image:: r32_compact_congestion.png
   :alt: Global-route usage of r32, with no overflow, fuller over map page 0 and in the map channel

What it decided
---------------

Lower layers for the clock nets made the tree slower, and more M6 capacity
halved the detours, so the limit is the east-west capacity along the bank
rows. The next run (r33) moves each bank row 4.32 um off its core edge, so
that a corridor with every layer runs under the south row and over the north
row, and keeps the layer adjustment at 0.25. No detailed routing was started.
