r34: release 3.0, the compact tile routed, mended by ECO and signed off
========================================================================

r33's floorplan with its two global-routing changes (resistance-aware, 0.10
of M6) and the APB clock mux on the root net, from the floorplan to GDS,
then the ECO stage on the routed database, the views, sign-off and the
project's scripts. Commit 079ca7e holds the flow through detailed routing;
the ECO stage, the sign-off configuration's variant and the order of
``make compact-release`` came in commits ef4bb6c and 54dc18d, and the views
and the sign-off record rows with this record.

Flow
----

``make compact-finish`` (8 threads). Global routing ended with no overflow
(M6 31.5%, M7 8.1%) and left setup at +0.9 ps and hold at +11.0 ps with the
propagated tree. On its routes the clock-tree check passed at SS, TT and FF
in both modes (305.4/57.6 ps at SS), and the scan enable's tree
(``make compact-scan-enable``, 15 ps margin) gave 248.3 ps against 320.
Detailed routing converged to 0 violations in 17 iterations. Synthesis to
GDS took 37 minutes of stage time.

On the routed, extracted layout (``make compact-triage``), setup in
``func`` at SS missed on one endpoint, gain stage 1 of lane 1
(``u_map.gain_stage[1][461]`` to ``u_gain[1]/low_iq[13]``, -10.4 ps); hold at
FF kept +1.4 ps in both modes. The clock-tree check passed in both modes
(304.8/58.4 ps at SS, 234.7/46.2 at TT, 194.6/39.3 at FF).

ECO stage
---------

``make compact-eco`` works on the routed database in the variant
``compact_eco``, one session a step, each routing only the nets that it
touched:

.. list-table::
   :header-rows: 1

   * - session
     - found
     - changed
   * - func (``eco/hold_repair.tcl``)
     - setup -10.4 ps at SS, hold -2.0 ps at FF
     - 1 cell to a faster threshold, 1 hold buffer
   * - shift, routes
     - nothing under 1 ps
     - 6 nets rerouted, 0 violations
   * - trunk rule (``compact/trunk_rule.tcl``)
     - DRC M6.W.3 twice on ``clock_trunk_0_net`` (below)
     - the trunk rule's M6 and M7 at 96 nm, 3 nets rerouted
   * - slew and hold at 3 ps (``grade/eco_repair.tcl``, func)
     - slew 330.9 ps at SS (10.9 ps over), hold -10.3 ps at FF after the
       trunk moved
     - 2 slew buffers, 22 hold buffers; 44 nets rerouted, 0 violations

A first sign-off (``--record``) of the layout after the two hold sessions
failed two checks: ``electrical``, with two pins over the 320 ps slew limit at SS
(``_13088_/B`` 330.9 ps, ``u_map.gain_stage[1][553]/D`` 320.7 ps), and
``drc``, with two M6.W.3 markers ("M6 vertical width may not be an even
integer multiple of its minimum width") at (3.63, 11.66) and (4.02,
11.66) um. There the trunk net stepped from M5 to M7 over 0.32 um of M6 at
its rule's width of 64 nm, twice the minimum; release 1.x's trunk had no such
jog, since its clock nets stayed on M5 and M6. The slew and the trunk are the
two later sessions. A second sign-off, after them with the last session at a
hold margin of 1 ps, failed only ``slack``: hold at FF -0.9 ps on
``in_data[22]`` to ``u_in_bank[0].in_register[22]`` in both modes, where the
session's own extraction had read the path above its margin. The last session
keeps 3 ps since (``COMPACT_ECO_LAST_HOLD_MARGIN``).

Sign-off
--------

``signoff run signoff/brazos_swm_compact.toml --record`` on the final layout
ends SIGNOFF PASS, 30 passed (antenna, levels and faults N/A, record written)::

   PASS  frozen       2 of 2 items passed        (ports, pin_order: 0 changes)
   PASS  goals        5 of 5 items passed        (die_area_um2 18696, at most 18750)
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          4 of 4 items passed
   PASS  ir           2 of 2 items passed        (VDD 0.83043 %, VSS 0.80043 %)
   SIGNOFF PASS brazos_swm_compact: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Release 3.0 against 1.1 (r19), and its routed layout before the ECO stage (triage and clock-tree check)
   :header-rows: 1

   * - figure
     - release 1.1
     - 3.0 routed
     - 3.0 signed off
   * - setup at SS, ``func``
     - +22.8 ps
     - -10.4 ps (triage)
     - +8.8 ps
   * - hold at FF, ``func`` and ``shift``
     - +1.26 ps
     - +1.4 ps (triage)
     - +1.6 and +1.6 ps
   * - clock insertion and skew at SS, both modes
     - 305.5 and 49.5 ps
     - 304.8 and 58.4 ps
     - 317.8 and 59.7 ps
   * - static IR drop, VDD and VSS
     - 1.42% and 1.37%
     - not run
     - 0.83% and 0.80%
   * - power at TT
     - 96.55 mW
     - not run
     - 98.25 mW
   * - placed cells, SLVT share
     - not compared
     - not counted
     - 47,277, 22.2%

The project's scripts pass on the final layout (``make
compact-final-scripts``): the bank-pair probe and the four-state reset run
on 1.1's copy, the scan shift through all 16 chains and the reset-X run on
the final netlist, the placement and floorplan checks at the compact tile's
window, the reset tree, the SLVT share (22.2%), the known risks at SS and FF
(the farthest pair 198.1 um apart, D = 4, +329.2 ps or more in every stage),
the pin comparison with 1.1 and its fault case, and the clock-tree check at
SS, TT and FF in both modes (317.8/59.7, 247.2/49.7 and 206.7/44.6 ps).
Sign-off's power, IR drop and macro timing rest on the typical-only SRAM
views and are estimates. The release run (``--release``) is part of ``make
signoff`` (run r35).
