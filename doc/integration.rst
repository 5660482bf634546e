Brazos-SWM integration notes
============================

This note is for the chip that instantiates ``brazos_swm``, four times, once
per beam group. The behaviour at the ports is specified in doc/interface.rst,
and the floorplan and clocking in doc/plan.rst. Every figure of the current
views is kept in the table of the section Figures, which is renewed whenever
the views are.

Views
-----

The views that integration takes over are committed in ``handoff/``.
``make handoff`` writes them from the final database into ``build/handoff``,
and ``make handoff-commit`` copies them into ``handoff/``. The first line of
each file names the script that wrote it, and sign-off's ``rebuilt`` check
compares the committed copies with a fresh ``make handoff`` (Liberty figures
within 1% or 0.5 ps, every other file byte for byte).

.. list-table::
   :header-rows: 1

   * - file
     - written by
     - contents
   * - ``brazos_swm.lef``
     - ``flow/abstract.tcl``
     - the abstract, with signal pins on the die edge and ``VDD`` and ``VSS``
       as pins on the M9 straps
   * - ``brazos_swm_SS.lib``, ``brazos_swm_FF.lib``
     - ``flow/timing_view.tcl``
     - timing views of the functional mode, one a corner
   * - ``brazos_swm_func.sdc``, ``brazos_swm_shift.sdc``
     - ``make sdc``
     - the block's constraints of both modes, as in ``constraints/``
   * - ``brazos_swm_scan.def``
     - ``flow/scan_def.tcl``
     - the 16 scan chains in order, as a DEF with a ``SCANCHAINS`` section
   * - ``brazos_swm_pins.csv``
     - ``flow/pin_list.tcl``
     - every pin shape with its direction, use, layer, centre, size and edge

The GDS (``brazos_swm.gds``), the final netlist with scan chains and clock
tree (``brazos_swm.v``) and the extracted parasitics (``brazos_swm.spef``) are
written into ``build/handoff`` by the same ``make handoff`` and are not
committed, because the project keeps no layout, netlist or parasitics under
version control. Their sizes are in the section Figures. The three SRAM
macros have no layout in the kit and stand as empty cells in the GDS.

After a new layout, ``make handoff`` and ``make handoff-commit`` renew the
views, and the table of the section Figures is renewed with them from the
scripts named there.

Figures
-------

These figures belong to the committed views. They were measured on the
release layout, run r14, which the whole sign-off passed, with the scripts
named in the last column.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - die
     - 186.678 x 133.920 um
     - ``brazos_swm.lef``
   * - signal pins
     - 208 inputs on the west edge and 208 outputs on the east edge, both on
       M4, and 69 inputs and 50 outputs on the south edge, on M5
     - ``brazos_swm_pins.csv``
   * - supply pins
     - 17 ``VDD`` and 17 ``VSS`` straps on M9, 1.6 um wide at a 10.8 um
       pitch, the first ``VSS`` at x = 3.08 um and the first ``VDD`` at
       x = 6.28 um
     - ``brazos_swm_pins.csv``
   * - scan chains
     - 14 of 288 flops and 2 of 287 (chains 0 and 8), 4,606 in all
     - ``brazos_swm_scan.def``
   * - clk_core insertion delay (latest register or SRAM pin) and skew, both modes
     - 305.0 and 49.5 ps at SS, 235.1 and 38.3 ps at TT, 195.8 and 33.1 ps at
       FF (34.7 ps of skew at FF in ``shift``)
     - ``make clock-tree``
   * - clk_core earliest register arrival
     - 255.5 ps at SS, 196.8 ps at TT, 162.7 ps at FF
     - ``make clock-tree``
   * - clock-tree arcs of clk_core in the views, rising, min and max
     - 240.3 and 302.1 ps at SS, 154.6 and 195.5 ps at FF
     - ``brazos_swm_SS.lib``, ``brazos_swm_FF.lib``
   * - clock-tree arcs of pclk in the views, rising, min and max
     - 107.4 and 135.1 ps at SS, 59.0 and 83.1 ps at FF
     - ``brazos_swm_SS.lib``, ``brazos_swm_FF.lib``
   * - static IR drop of the block, fed at its M9 pins
     - 1.42% (9.93 mV) on VDD and 1.37% (9.56 mV) on VSS
     - r14 sign-off (runs/r14_hold_at_the_cause.rst)
   * - files left in ``build/handoff``
     - GDS 63,030,028 bytes, netlist 7,031,023 bytes, SPEF 65,606,093 bytes
     - ``make handoff``

Timing views
------------

Each Liberty view was written in an OpenROAD session of its own, with only
that corner's libraries loaded. With several corners loaded in one session,
the fast view took the slow clock-to-output and hid hold at the top. The views
come from the functional constraints without ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driving cell into every
arc. The top's own drivers are therefore timed by the top, as for any cell.

.. list-table::
   :header-rows: 1

   * - check at the top
     - view
   * - setup and recovery, slow corner (0.63 V, 100 C)
     - ``brazos_swm_SS.lib``
   * - hold and removal, fast corner (0.77 V, 0 C)
     - ``brazos_swm_FF.lib``. The block keeps only 1.3 ps of hold at FF
       inside (runs/r14), so the top's hold budget must not lean on it
   * - scan shift, or any check with ``scan_mode`` or ``scan_en`` high
     - the netlist and SPEF with ``brazos_swm_shift.sdc``
   * - flat timing of the whole chip
     - the netlist and SPEF with ``brazos_swm_func.sdc``

The views time the block with ``scan_mode`` and ``scan_en`` held low, so
they say nothing about shift. The block's clock tree is inside the arcs (the
clock is propagated, with no source latency), and the SDCs source the
sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which counts the
port budgets from the mean clock arrival at the block's registers. At the
top, the same budgets hold against the clock at the block's registers. In the
views they are already referred to the clock port.

Clocks
------

A top tree that drives ``clk_core`` must allow for the block's insertion
delay (section Figures), so that top registers which talk to the block are
clocked with its registers and not with its clock pin. The views carry the
block's tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk_core`` and ``pclk`` for a tree builder that reads them. ``pclk``
reaches only the APB domain. The two clocks are asynchronous to each other.
Every path between them ends at a two-flop synchronizer or on a bus held
stable while its synchronized request or acknowledge is high (doc/plan.rst,
section Clocks, resets and crossings), so the top needs no constraint between
them beyond the block's own maximum delay of 889 ps.

Pins
----

Sample inputs are on the west edge and sample outputs on the east edge, both in
port order with port 0 to the north. APB, scan, ``rst_core_n``, ``presetn``
and ``pclk`` are on the south edge, and ``clk_core`` is at the southwest
corner. Signals inside the block use M1 to M7. M8 and M9 hold only the supply
mesh, and the supply pins are the ``VDD`` and ``VSS`` straps on M9, each the
full height of the core, where the top's grid connects. The positions of all
pins are in ``brazos_swm_pins.csv``.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - assertion
     - release
   * - ``rst_core_n``
     - ``clk_core``, and ``pclk`` through a second synchronizer
     - asynchronous, active low
     - synchronized in the block
   * - ``presetn``
     - APB (``pclk``)
     - asynchronous, active low
     - synchronized in the block

Neither reset needs a synchronizer at the top. ``rst_core_n`` must stay low
for at least 3 ``clk_core`` cycles. ``presetn`` must be low for at least 3
cycles of ``pclk``, and the host starts no transfer while it is low. The edges
at which registers enter and leave reset are given in doc/interface.rst,
section Resets. With ``scan_mode`` high both reset ports go around the
synchronizers and reach the registers directly.

Test
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_mode``
     - high in test: clocks the APB domain from ``clk_core`` and takes both
       reset ports around the synchronizers
   * - ``scan_en``
     - high to shift: every scan flop takes SI and every clock gate opens
   * - ``scan_in[15:0]``
     - chain inputs, one a chain
   * - ``scan_out[15:0]``
     - chain outputs, held low while ``scan_mode`` is low

In functional operation ``scan_mode`` and ``scan_en`` must be tied low. Shift
runs at 200 MHz on ``clk_core``, with every port given 2.5 ns outside the
block (``brazos_swm_shift.sdc``). Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and ``brazos_swm_scan.def`` lists its flops in shift order
with their SI and QN pins, as ``flow/scan_def.tcl`` traced them from the
port through the final database. An ATPG tool reads it with the netlist. The
ASAP7 scan flop has only the inverting output QN, so each flop inverts the bit
that passes through it. A chain of 288 flops therefore returns the pattern as
it was shifted in, and a chain of 287 returns it inverted. The 12 flops of
the three reset synchronizers are not on a chain.

Power and IR drop
-----------------

The specification allows a static drop of 2% of the supply on each rail. Fed
at its own M9 pins from ideal supplies, the block takes 1.42% on VDD and
1.37% on VSS of that (section Figures), at 96.5 mW on the sustained workload
at TT, 60.3 mW of it in the SRAM macros. The chip's grid drop up to those
pins adds to the block's own. If the chip holds every cell to the same 2%,
its grid may therefore drop at most 0.58% (4.1 mV) on VDD and 0.63% (4.4 mV)
on VSS at the block's straps.

SRAM macros
-----------

The 20 macros are the kit's ``fakeregfile_64x64`` (16), ``fakeram7_64x256``
(2) and ``fakeram7_64x21`` (2), behind the wrappers ``swm_ram_*``. They have
only a typical timing view, so the constraints derate their cells by 10% either
way, and the simulation models in ``tb/models`` are the project's own.

Estimates
---------

Some figures of the sign-off rest on an estimate. The chip should keep the
margin that each one asks for.

.. list-table::
   :header-rows: 1

   * - figure
     - rests on
   * - macro paths in both timing views, power and IR drop
     - the typical-only SRAM views, derated by 10% either way, with the macros
       counted at the specification's 3, 5 and 1 mW
   * - DRC
     - the sign-off command's draw of 54 of the 266 windows of the layout
   * - logic equivalence with the RTL
     - the final netlist is proved equal to the synthesized one at all 16,990
       compare points, but against the RTL four gain sum bits rest on 20,000
       random cycles (runs/r13_gain_sum_proof.rst)

Release 1.1
-----------

Release 1.1 adds the read-only core register ``SWAPS`` at 0x020, which counts
the map swaps completed since core reset (doc/interface.rst, Swap count). A
read of 0x020 that ended at once with ``apb_pslverr`` in release 1.0 is now a
core transfer with wait states, and a write to it still ends at once with
``apb_pslverr``. No port, pin, supply strap or LEF shape changed: the 1.1 LEF
and pin list equal 1.0's byte for byte. The change went in as an ECO on the
1.0 layout (runs/r19), so every cell of 1.0 keeps its place.

The views of 1.1 are in ``handoff/release_1_1``, written by ``make
eco-handoff`` and copied by ``make eco-handoff-commit``, and the ECO's
configuration checks them under ``rebuilt``. The views of 1.0 stay in
``handoff/`` under 1.0's configuration. A chip that takes 1.1 needs its new
Liberty views and scan DEF, and the new GDS, netlist and SPEF from
``build/eco/handoff``.

.. list-table:: What differs in the 1.1 views
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - scan chains
     - 14 of 288 flops and 2 of 287, 4,606 in all
     - the 8 count flops join one chain of 288, which now has 296 (4,614
       in all)
   * - clock-tree arcs of clk_core, rising, min and max
     - 240.3 and 302.1 ps at SS, 154.6 and 195.5 ps at FF
     - 240.8 and 302.6 ps at SS, 155.1 and 195.9 ps at FF
   * - clock-tree arcs of pclk, rising, min and max
     - 107.4 and 135.1 ps at SS, 59.0 and 83.1 ps at FF
     - 107.6 and 135.4 ps at SS, 59.1 and 83.3 ps at FF
   * - clk_core insertion and skew at SS
     - 305.0 and 49.5 ps
     - 305.5 and 49.5 ps
   * - static IR drop, VDD and VSS
     - 1.42% and 1.37%
     - 1.42% and 1.37%
   * - files left in ``build/eco/handoff``
     - 
     - GDS 63,315,592 bytes, netlist 7,050,516 bytes, SPEF 66,018,553 bytes

The scan chain that takes the count flops passes through them between
``u_map.out_addr_stage[1][1]`` and ``u_map.out_addr_stage[0][1]``. Its
length changes by 8, so a test program that shifts the chains must use the
1.1 scan DEF.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is the faster bin of the same block: release 1.1's function,
ports, registers, pins, outline and 137-cycle latency, placed and routed
afresh and closed at an 833 ps ``clk_core`` (runs r24 to r28). It drops into
the same tile: its LEF and pin list equal 1.1's byte for byte
(``make grade-handoff-same``), and its sign-off holds ports, pins, pin order
and outline frozen against 1.1's final database.

The views of 2.0 are in ``handoff/release_2_0``, written by ``make
grade-handoff`` from the grade's final database and copied by ``make
grade-handoff-commit``; the grade's configuration
(``signoff/brazos_swm_1g2.toml``) checks them under ``rebuilt``. The GDS,
netlist and SPEF stay in ``build/grade/handoff``. A chip that takes 2.0 takes
new views of every kind but the LEF and pin list:

- SDCs with ``clk_core`` at 833 ps and the crossing and reset bounds at
  0.833 ns. The port budgets keep their absolute values (356 ps in, 400 ps
  out, 5.5 ns on APB), because the flight time outside the block does not
  scale with its clock. The shift SDC is 1.x's with a header of its own.
- Liberty views at SS and FF, since every arc is timed again on a new layout.
- A scan DEF: the new placement orders the chains afresh, 10 of 288 flops and
  6 of 289 (4,614 in all), against 1.1's 287 to 296.
- The GDS, netlist and SPEF of the new layout.

.. list-table:: What differs in the 2.0 views (run r26, rebuilt in r28)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - ``clk_core`` period in ``func``
     - 889 ps
     - 833 ps
   * - scan chains
     - 287 to 296 flops
     - 288 to 289 flops
   * - clk_core insertion and skew in ``func`` (``make clock-tree``)
     - 305.5 and 49.5 ps at SS
     - 311.9 and 64.0 ps at SS, 243.5 and 54.8 ps at TT, 205.0 and 49.8 ps
       at FF
   * - clk_core insertion and skew in ``shift``
     - within 350 and 80 ps at SS, TT and FF (``make clock-tree``)
     - 346.5 and 98.6 ps at SS (the APB registers, through the clock mux,
       come last; open in signoff/pending), 253.5 and 64.8 ps at TT, 205.0
       and 49.8 ps at FF
   * - hold inside the block at FF
     - 1.26 ps
     - 1.61 ps (func), 1.91 ps (shift)
   * - power on the sustained workload at TT, and static IR drop
     - 96.55 mW, 1.42% on VDD and 1.37% on VSS
     - 103.37 mW (64.29 mW in the macros), 1.48% on VDD and 1.39% on VSS

The chip's grid may therefore drop at most 0.52% (3.6 mV) on VDD and 0.61%
(4.3 mV) on VSS at the block's straps, if it holds every cell to the
specification's 2%. The top's hold budget must not lean on the block: it keeps
1.6 ps of hold at FF inside. The macros' timing, power and drop rest on their
typical-only views, as for 1.x.

Release 2.1, the APB clock mux fed from the trunk
-------------------------------------------------

Release 2.1 is release 2.0 with one change of wiring: the APB clock mux's
``clk_core`` input leaves the clock tree's root net and joins the trunk net
above the root buffer (doc/plan.rst, Release 2.1; run r29). No cell is
added, removed, moved or resized, and only the two clock nets' wires change;
its sign-off (``signoff/mux/brazos_swm_1g2.toml``) holds ports, pins, pin
order, outline and base layers frozen against 2.0's final database. It closes
the shift-mode skew that 2.0 leaves open (98.6 ps at SS, now 64.0 ps), so a
chip's scan test at 2.1 sees the APB registers clocked with the rest.

The views are in ``handoff/release_2_1``, written by ``make
grade-mux-handoff`` and copied by ``make grade-mux-handoff-commit``. ``make
grade-mux-same`` lists which equal 2.0's. A chip that takes 2.1 in place of
2.0 takes new:

- the GDS, netlist and SPEF (in ``build/grade/grade_mux/handoff``; the mux
  pin's net and the two clock nets' wires differ);
- the Liberty views at SS and FF: 1,571 and 1,567 lines changed, each arc by
  at most 2.4 ps at SS and 2.1 ps at FF, since the added load on the trunk
  moves every ``clk_core`` arrival by about 2 ps.

And keeps, byte for byte equal to 2.0's: the LEF and the pin list (and so
1.1's), both SDCs, and the scan DEF, since the chains were not reordered.

.. list-table:: What differs between the 2.0 and 2.1 layouts (runs r26, r29)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - clk_core insertion and skew in ``func`` (``make clock-tree``)
     - 311.9 and 64.0 ps at SS, 243.5 and 54.8 at TT, 205.0 and 49.8 at FF
     - 313.9 and 64.0 ps at SS, 245.4 and 54.8 at TT, 206.8 and 49.8 at FF
   * - clk_core insertion and skew in ``shift``
     - 346.5 and 98.6 ps at SS (open), 253.5 and 64.8 at TT, 205.0 and 49.8
       at FF
     - 313.9 and 64.0 ps at SS, 245.4 and 54.8 at TT, 206.8 and 54.8 at FF
   * - hold inside the block at FF
     - 1.61 ps (func), 1.91 ps (shift)
     - 1.81 ps (func), 0.73 ps (shift)
   * - setup at SS in ``func``
     - +13.0 ps
     - +13.1 ps
   * - power on the sustained workload at TT, and static IR drop
     - 103.37 mW, 1.48% on VDD and 1.39% on VSS
     - the same

The top's hold budget must not lean on the block: in ``shift`` it keeps
0.73 ps of hold at FF inside, on a scan input's path to its first flop.

Release 3.0, the compact tile
-----------------------------

Release 3.0 is release 1.1's function at 889 ps in a tile three quarters of
1.x's size: 161.784 x 115.560 um (18,696 um2) against 186.678 x 133.920 um
(doc/plan.rst, Release 3.0; runs r31 to r34). The ports, their edges and
their order along each edge are 1.1's; sign-off holds ports and pin order
frozen against 1.1's final database, and ``make compact-pins-same`` finds the
pin list equal to 1.1's edge by edge and in order. The positions are new:
on the west and east edges each port has 14.18 um for its 26 pins, at a
pitch of 0.528 um (1.x: 0.624 um), port 0 at the north; the 118 south pins
keep their 0.384 um pitch, centred 56.5 um from the southwest corner, and
``clk_core`` stays at the southwest corner.

The views are in ``handoff/release_3_0``, written by ``make
compact-handoff`` from the final database of the ECO stage and copied by
``make compact-handoff-commit``; ``signoff/brazos_swm_compact.toml`` checks
them under ``rebuilt``. The GDS, netlist and SPEF stay in
``build/compact/handoff``. A chip that takes 3.0 in place of 1.1 takes new:

- the LEF, with the new outline, pin positions and M9 supply straps every
  5.4 um (29 VDD and 30 VSS pin shapes);
- the pin list, with the same pins on the same edges at new positions;
- Liberty views at SS and FF, timed on the new layout;
- a scan DEF: the chains are stitched afresh, 288 to 289 flops each;
- the GDS, netlist and SPEF.

The two SDCs are 1.x's, with a header of their own.

Floorplan: the bank pairs stand in a north and a south row, each 4.32 um off
its core edge, the four map pages between the rows and the gain lanes east
of them (doc/plan.rst, Release 3.0). The farthest bank pair is input bank 0
to output bank 7, 198.1 um apart from pin to pin; from the input stage's
read to the output stage's write it takes D = 4 cycles (3,556 ps at 889 ps),
as every one of the 64 pairs does, and keeps +329.2 ps or more of setup at
SS in each of the four stages (run r34, bank-pair probe and ``make
known-risks``). The port-to-port latency is 137 cycles, as in 1.x, and
throughput 8 samples a cycle (run r34, sign-off's bench at 889 ps).

.. list-table:: What differs between the 1.1 and 3.0 layouts (runs r19, r34)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 3.0
   * - die
     - 186.678 x 133.920 um, 25,000 um2
     - 161.784 x 115.560 um, 18,696 um2
   * - clk_core insertion and skew, both modes (``make clock-tree``)
     - 305.5 and 49.5 ps at SS
     - 317.8 and 59.7 ps at SS, 247.2 and 49.7 ps at TT, 206.7 and 44.6 ps
       at FF
   * - hold inside the block at FF
     - 1.26 ps
     - 1.6 ps in both modes
   * - setup at SS in ``func``
     - +22.8 ps
     - +8.8 ps
   * - power on the sustained workload at TT, and static IR drop
     - 96.55 mW, 1.42% on VDD and 1.37% on VSS
     - 98.25 mW (60.32 mW in the macros), 0.83% on VDD and 0.80% on VSS

The block's own drop stays under 1.x's, so the chip keeps at least the
share that the section Power and IR drop gives its grid: at most 0.58%
(4.1 mV) on VDD and 0.63% (4.4 mV) on VSS at the block's straps, with
1.17% and 1.20% in hand if the chip holds every cell to 2%. The grid is
denser than 1.x's (M5 straps every 2.7 um over the cells, M7, M8 and M9 every
5.4 um), and the chip's grid joins it on M9 as before. The top's hold budget
must not lean on the block, which keeps 1.6 ps of hold at FF inside. The
macros' timing, power and drop rest on their typical-only views, as for 1.x.

Releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 3.0.1, the core-reset fix
-----------------------------------------------------------------

Releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 3.0.1 are releases 1.0, 1.1, 2.0, 2.1
and 3.0 with one logic change in the core side of the APB block, made by ECO
on each release's routed database. The APB domain's view of the core reset
(``STATUS`` bit 0) is taken back into ``clk_core`` by a two-flop
synchronizer, and after a core reset the core serves a request only once it
has seen that view asserted and then the request low. A transfer that starts
at the first or second pclk edge after the fall of a short ``rst_core_n``
pulse can therefore no longer act in the core and still end with
``apb_pslverr`` (doc/interface.rst, Core reset alone). The minimum width of
``rst_core_n`` stays 3 ``clk_core`` cycles. A second short pulse that falls
just before the APB domain's view of the first one ends can still let a
transfer through, which releases 1.0.2 to 3.0.2 mend (below).

No port, pin or timing constraint changes. The views of the five releases
are renewed in ``handoff/release_1_0_1``, ``handoff/release_1_1_1``,
``handoff/release_2_0_1``, ``handoff/release_2_1_1`` and
``handoff/release_3_0_1``, and a chip that takes an x.y.1 release in place of
x.y takes the views from its folder. Releases 1.0, 1.1, 2.0, 2.1 and 3.0 and
their views stay as they were.

The LEF, the pin list and both SDCs equal those of the release each one
replaces (the SDC copies differ only in their first line, which names the
make target). The Liberty views, the scan DEF and the GDS, netlist and SPEF
in ``build/reset/handoff_X_Y_1`` are new:

.. list-table:: What differs in the x.y.1 views (run r36)
   :header-rows: 1

   * - figure
     - 1.0.1
     - 1.1.1
     - 2.0.1 and 2.1.1
     - 3.0.1
   * - scan chain that takes the 3 new flops
     - chain 0, 287 to 290 flops
     - chain 0, 287 to 290
     - chain 0, 288 to 291
     - chain 1, 288 to 291
   * - largest change of an arc on ``rst_core_n``, SS and FF
     - 8.4 and 4.5 ps
     - 9.6 and 2.8 ps
     - 22.4 and 9.9 ps
     - 15.3 and 7.8 ps
   * - largest change of any other arc, SS and FF
     - 8.6 and 4.6 ps
     - 2.5 and 1.7 ps
     - 5.8 and 2.9 ps
     - 5.5 and 3.7 ps

``rst_core_n`` now also feeds the logic that forms the core reset for the new
flag, so its arcs move most. A test program that shifts the chains must use
the x.y.1 scan DEF, since one chain is 3 flops longer.

Releases 1.0.2, 1.1.2, 2.0.2, 2.1.2 and 3.0.2, the reset-view fix
-----------------------------------------------------------------

Releases 1.0.2, 1.1.2, 2.0.2, 2.1.2 and 3.0.2 are the x.y.1 releases with one
more logic change in the APB block, made by ECO on each x.y.1 release's routed
database (2.1.2 as 2.1's wiring change on 2.0.2). The view of the core reset
that the core waits for now ends one pclk edge before ``STATUS`` bit 0 falls,
and the core takes it only when it is high at two ``clk_core`` edges in a row.
Two short ``rst_core_n`` pulses in quick succession can then no longer let a
transfer act in the core and still end with ``apb_pslverr``, and nothing
limits the time between two pulses (doc/interface.rst, Resets). A chip that
takes an x.y.1 release should take x.y.2 in its place.

No port, pin or timing constraint changes. The views are in
``handoff/release_1_0_2``, ``handoff/release_1_1_2``,
``handoff/release_2_0_2``, ``handoff/release_2_1_2`` and
``handoff/release_3_0_2``. The LEF, the pin list and both SDCs equal those of
the x.y.1 release each one replaces (the SDC copies differ only in their first
line). The Liberty views, the scan DEF and the GDS, netlist and SPEF in
``build/view/handoff_X_Y_2`` are new:

.. list-table:: What differs in the x.y.2 views against x.y.1 (run r37)
   :header-rows: 1

   * - figure
     - 1.0.2
     - 1.1.2
     - 2.0.2 and 2.1.2
     - 3.0.2
   * - scan chain that takes the new flop
     - chain 0, 290 to 291 flops
     - chain 0, 290 to 291
     - chain 0, 291 to 292
     - chain 2, 288 to 289
   * - largest change of an arc on ``rst_core_n``, SS and FF
     - 0.42 and 0.39 ps
     - 0.45 and 0.40 ps
     - 0.41 and 0.39 ps
     - 0.02 and 0.01 ps
   * - largest change of any other arc, SS and FF
     - 1.74 and 0.99 ps
     - 0.99 and 0.51 ps
     - 0.47 and 0.46 ps
     - 0.70 and 0.19 ps

A test program that shifts the chains must use the x.y.2 scan DEF, since one
chain is one flop longer than in x.y.1.
