Brazos-SWM integration notes
============================

This note is for the chip that instantiates ``brazos_swm``. The behaviour at
the ports is specified in doc/interface.rst, and the floorplan and clocking in
doc/plan.rst. Figures below come from run r10 (runs/r10_mux_join.rst).

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the final
database:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``brazos_swm.gds``
     - the layout, with the standard cells as instances; the three SRAM
       macros have no layout in the kit and stand as empty cells
   * - ``brazos_swm.lef``
     - the abstract: 186.678 x 133.920 um, signal pins on the die edge,
       ``VDD`` and ``VSS`` as pins on the M9 straps
   * - ``brazos_swm_SS.lib``, ``brazos_swm_FF.lib``
     - timing views, one OpenROAD session a corner, from the final netlist and
       its extracted parasitics, written from the functional constraints
       without ``set_driving_cell``
   * - ``brazos_swm.v``
     - the final netlist, scan chains and clock tree included
   * - ``brazos_swm.spef``
     - the flow's extracted parasitics of the final layout
   * - ``brazos_swm_func.sdc``, ``brazos_swm_shift.sdc``
     - the block's constraints of both modes

The SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``,
which counts the port budgets from the mean clock arrival at the block's
registers. At the top, the same budgets hold against the clock at the block's
registers; in the timing views they are already referred to the clock port.

Pins
----

Sample inputs are on the west edge and sample outputs on the east edge, both in
port order with port 0 to the north. APB, scan, ``rst_core_n``, ``presetn``
and ``pclk`` are on the south edge, and ``clk_core`` is at the southwest
corner. The pins on the west and east edges are on M4, those on the south edge
on M5, and signals inside the block use M1 to M7. M8 and M9 hold only the
supply mesh, at a pitch of 10.8 um, and the supply pins are the 17 ``VDD`` and
17 ``VSS`` straps on M9, each the full height of the core, where the top's grid
connects.

Clocks
------

.. list-table:: Clock arrival from the port, registers and SRAM clock pins, both modes (r10)
   :header-rows: 1

   * - corner
     - insertion delay (ps)
     - skew (ps)
   * - SS
     - 317.5
     - 64.9
   * - TT
     - 247.2
     - 51.7
   * - FF
     - 206.8
     - 44.2

A top tree that drives ``clk_core`` should allow for this insertion delay.
``pclk`` reaches only the APB domain, with a mean arrival of 142 ps at SS. The
two clocks are asynchronous to each other. Every path between them ends at a
two-flop synchronizer or on a bus held stable while its synchronized request
or acknowledge is high (doc/plan.rst, section Clocks, resets and crossings),
so the top needs no constraint between them beyond the block's own maximum
delay of 889 ps.

Resets
------

``rst_core_n`` and ``presetn`` are asynchronous, active low, and each is
released inside the block through its own synchronizer. ``rst_core_n`` must
stay low for at least 3 ``clk_core`` cycles (doc/interface.rst, section
Resets). Neither needs to be synchronized at the top.

Test
----

``scan_mode`` high clocks the APB domain from ``clk_core`` and takes both
reset ports around the synchronizers; ``scan_en`` high shifts the chains and
opens every clock gate. There are 16 chains from ``scan_in[k]`` to
``scan_out[k]``, of 287 or 288 scan flops each. Each ASAP7 scan flop has only
an inverting output, so a chain inverts once per flop. The 12 flops of the
three reset synchronizers are not on a chain. ``scan_out`` is held low while
``scan_mode`` is low. The shift mode is signed off at 200 MHz, with every port
given 2.5 ns outside the block. In functional operation ``scan_mode`` and
``scan_en`` must be tied low.

Power and IR drop
-----------------

Power on the sustained workload is 97.8 mW at TT, 60.3 mW of it in the SRAM
macros, which count at the specification's 3, 5 and 1 mW each. The block's own
static drop, fed over its M9 pins with ideal supplies, is 1.42% on VDD and
1.36% on VSS, against the specification's 2%. The drops of the top grid and the
block add, so the chip's budget must leave the block that share. These figures
rest on the typical-only SRAM views and are estimates.

SRAM macros
-----------

The 20 macros are the kit's ``fakeregfile_64x64`` (16), ``fakeram7_64x256``
(2) and ``fakeram7_64x21`` (2), behind the wrappers ``swm_ram_*``. They have
only a typical timing view, so the constraints derate their cells by 10% either
way, and the simulation models in ``tb/models`` are the project's own.
