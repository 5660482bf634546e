r31: the compact tile's first floorplan, placed and globally routed
===================================================================

Release 1.1's sources at 889 ps in the compact tile's first floorplan
(doc/plan.rst, Release 3.0): bank pairs in a north and a south row, the map
pages and their extensions between them, the gain lanes east of the map
pages. The files were those of commit f8c0db9 without the three changes that this
run called for (below), which were not committed separately: release 1.x's
M5 and M7 straps, the clock nets on M5 and M6 at global routing, and the band
gaps blocked only where two macros overlap.

What was run
------------

``make compact-place`` (8 threads): synthesis of ``build/eco/src``, the
floorplan, scan flops, global placement at a density of 0.70, release 2.0's
placement step, stitching, repair and detailed placement, in 8m33s. The
synthesized netlist equals release 1.1's (``cmp`` with the eco variant's
``1_2_yosys.v``). Then ``make compact-triage-place``, ``make compact-picture``
and ``make compact-grt``, the congestion script on the failed database
(``CONGESTION_PLAN=compact``), and the first IR estimate at placement.

Placement
---------

The outline rule gave 12,611.6 um2 of content against the 18,101 um2 core,
69.7% starting utilization. ``grade/place_levers.tcl`` moved 336 registers
(192 ``u_out_bank.sample`` and 144 ``u_map.gain_stage``) 30.9 um on average
to the lane that they feed, and 22 of port 0's frame flops halfway to its
pins. Setup in ``func`` at SS with ideal clocks, by class:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
   * - gain stage 1
     - 1,110
     - +72.8
   * - port 0's frame logic
     - 32
     - +125.3
   * - gain stage 2 and output register
     - 672
     - +126.9
   * - crossbar stages
     - 400
     - +190.3
   * - input capture
     - 192
     - +191.3
   * - bank writes (estimate)
     - 2,206
     - +215.1
   * - map distribution
     - 1,728
     - +244.5
   * - all endpoints
     - 11,890
     - +72.8, none under 0

.. image:: r31_compact_place.png
   :alt: Placement of the first floorplan: bank pairs in the north and south rows, the map pages and extensions between them, the gain lanes east

Global route
------------

The tree step put the root at (80.3, 56.8) um and added 3,093 hold buffers.
Global routing stopped after its 30 extra iterations::

   M5   359715   84819   23.58%   1 /  2 / 183
   M6   304284   89700   29.48%   1 /  0 /  47
   M7   306127   23790    7.77%   0 /  0 /   0
   Total                          2 /  2 / 230

The congestion script placed the overflow over map page 0 (M5 93% on
average, 111 gcells over), in the map channel (M5, 32 over) and at the south
row's input pairs (M6, 22 over), while M7 carried 8%. Global routing counts
all 457 clock nets, the 325 leaf nets among them, as clock nets, and
release 1.0's ``flow/global_route.tcl`` keeps clock nets on M5 and M6. In
release 1.x's tile that cost nothing; here the leaves' vertical runs meet the
traffic between the bank rows over the pages. Two global routes on the same
``4_cts.odb``, with the constraints loaded so that the clock nets were known:

.. list-table::
   :header-rows: 1

   * - clock layers
     - overflow
     - M5
     - M7
   * - M5 to M6 (the flow's)
     - 230 as above
     - 23.6%
     - 7.8%
   * - M5 to M7
     - 0
     - 22.3%
     - 8.1%

.. image:: r31_compact_congestion.png
   :alt: Global-route usage of the first floorplan, the fuller direction of each gcell, with the overflow over map page 0

IR estimate and grid
--------------------

The estimate at placement (``tests/layout/ir_estimate.py``) stopped on VDD
with PSM-0069, 22 cells unconnected: the top rail of a short row in the gap
between page 0 and the south row, under the mouth of a bank channel, ended
where its M5 straps stop in the page's halo (PDN-0195 removed the vias). VSS
read 1.503%, over 1.x's 1.37%. Two grids were tried on a copy of the
placement with VSS analysed: M7 straps every 5.4 um gave 1.406%, and
standard-cell M5 straps every 2.7 um gave 1.338%.

What it decided
---------------

Three changes went into the next run (r32) with the same floorplan: the
gaps between the map band and the bank rows are blocked over the pages' whole
width (``band_gaps`` in ``compact/floorplan.py``), so that release 1.0's tap
step cuts the rows under them; clock nets may use M7
(``compact/global_route.tcl``); the grid takes both trial changes, M5 every
2.7 um and M7 every 5.4 um (``compact/pdn.tcl``). No detailed routing was
started.
