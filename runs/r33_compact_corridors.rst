r33: corridors along the bank rows, and a resistance-aware global route
========================================================================

The third floorplan of the compact tile: each bank row stands 4.32 um off
its core edge (``edge_corridor`` in ``compact/floorplan.toml``), so that a
corridor with every routing layer runs under the south row and over the north
row, and the map band closes up to the rows (gaps of about 1 um, blocked).

What was run
------------

``make compact-grt`` (8 threads), twice. The first pass failed the placement
check: ``tests/floorplan/check_placed.tcl`` gave PSM-0069 on VDD. The pair
channels now end under the map pages, and the top rail of each channel lay
0.08 um under the end of its M5 straps, which stop 1.14 um from a macro, so
PDN-0195 removed its vias and the rail floated. The rows now stop 1.35 um
from the macros (``MACRO_ROWS_HALO_Y`` in ``compact/config.mk``, 1.08 um in
1.x), one row further, and the second pass placed with both rails on one
grid. Then the triage, the IR estimate and the picture on the placement,
global routing, and seven global routes of the same ``4_cts.odb``.

Placement
---------

Setup in ``func`` at SS with ideal clocks: +25.5 ps, no endpoint under 0;
gain stage 1 is again the worst class (``u_out_bank[1].sample[14]`` to
``u_gain[1]/low_iq[13]``), then port 0's frame logic (+123.7 ps) and the bank
writes (+127.1 ps, estimate). IR estimate::

   IR VDD: sign-off 1.42 % x PSM 0.710 / 1.527 = 0.660 %, limit 2.00 %, target 1.42 % met
   IR VSS: sign-off 1.37 % x PSM 0.649 / 1.370 = 0.649 %, limit 2.00 %, target 1.37 % met

.. image:: r33_compact_place.png
   :alt: Placement of the third floorplan, with the corridors above the north row and below the south row

Global route
------------

The flow's global route ended over capacity on the horizontal layers (M2 9,
M4 35, M6 147 gcell edges), in the west half: over page 0 and in the north
row's western pairs, with the map pages' read data and some gain-lane nets
among the sources. The map band's 5.3 um gaps of r32 had carried that
traffic east and west. The trials on the same tree:

.. list-table:: Global routes of r33's tree (clock-tree check at SS, func)
   :header-rows: 1

   * - setting
     - overflow
     - insertion (ps)
     - skew (ps)
   * - the flow's (M6 adjustment 0.25)
     - 191
     - not timed
     - not timed
   * - M6 adjustment 0.10
     - 0
     - 414.1
     - 127.1
   * - M2 to M7 adjustment 0.15
     - 47
     - 415.5
     - 128.7
   * - the CUGR router
     - 17,647
     - 395.1
     - 184.7
   * - resistance-aware, M6 adjustment 0.25
     - over capacity after 30 iterations
     - not timed
     - not timed
   * - resistance-aware, M6 adjustment 0.10
     - 0
     - 309.2
     - 61.3

With the resistance-aware route and 0.10 of M6, the clock-tree check passes
in ``func`` at SS, TT and FF (309.2/61.3, 239.8/51.3 and 200.0/45.4 ps). The
branch and gate nets no longer detour: the slow paths of r32 and of the
0.10-only route had a BUFx24 branch driving 47.6 fF and gates of 11 to
18 fF. In ``shift`` at SS it fails with 112.9 ps: the APB registers, fed
through the clock mux from the trunk net, take ``clk_core`` at 196.4 ps,
52 ps before any other register (248.0 ps).

What it decided
---------------

The next run (r34) keeps this floorplan and takes the resistance-aware route
with 0.10 of M6 (``ENABLE_RESISTANCE_AWARE``, ``compact/global_route.tcl``),
and hangs the mux on the root net, as release 1.0's tree does: on this tree
the root buffer and its wire put the APB registers about 40 ps later, inside
the others' spread, where 2.0's slower branches had left them 34.6 ps late.
