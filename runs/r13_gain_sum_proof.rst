r13: the four gain sum bits that sign-off leaves to random cycles
=================================================================

The records of r05 and r07 put the four unproved gain sum bits under
``equiv``. They belong to ``rtl``, which compares the layout with the RTL.
On a copy of r10's results, ``equiv`` proves all 16,990 compare points
against ``1_2_yosys.v`` at every stage it was given (``3_place``,
``4_1_cts``, ``5_1_grt`` and ``6_final``), and ``rtl`` on ``6_final`` reports::

   note: not a full proof: 4 of 16990 compare points rest on 20000 random cycles
   undecided registers u_gain[0].sum_q[14]
   undecided registers u_gain[1].sum_q[14]
   undecided registers u_gain[2].sum_i[13]
   undecided registers u_gain[7].sum_i[13]

These are the top bits of the five-term sums in ``swm_gain.sv``, with the
longest carry.

Cause
-----

The cones are already hard in the synthesized netlist. ``rtl`` run on each
of r10's databases in turn leaves 8 points at ``1_synth``, 10 at
``2_floorplan`` and 4 at each of ``3_place``, ``4_cts``, ``5_1_grt`` and
``6_final``, always sum bits 11 to 14 of some lanes. No back-end step changes these cones. Traced from the
flop's D pin, the cone of ``u_gain[0].sum_q[14]`` holds 241 cells after
synthesis, and the only change up to the final layout is the loss of six
synthesis buffers to ``remove_buffers`` in global placement
(``RSZ-0026 Removed 2547 buffers``). It sees no pin swap, clone or change of
function. The floorplan's repair (``RSZ-0043 Swapped pins on 23 instances``)
touches the frame timer and slot counters only, and yet the undecided set
moves from 8 to 10 points there. The cones of lanes 0 to 4 and 6 are the
same cell for cell in ``6_final``, but lanes 0 and 1 stay undecided while
the others are proved. The set is therefore decided by how close these cones
sit to the check's conflict limit, not by any one transform.

What makes them hard is ABC's speed script in synthesis. The flow runs
Yosys with ``-noabc`` and an empty ``ADDER_MAP_FILE``, so the full adders
of the sums reach ABC as plain gates, and the script's rounds of
restructuring leave few internal points that match the adders that
sign-off builds from the RTL. Both trials below support this.

Trials
------

Both trials started from synthesis in a build folder of their own with
``NUM_CORES=4``.

With the platform's adder map (``ADDER_MAP_FILE`` left at the platform's
``cells_adders_L.v``), the full adders become FAx1 and HAxp5 cells, which ABC
leaves alone. ``rtl`` then proves every point at ``1_synth``, ``3_place``,
``4_cts`` and ``5_1_grt``, in 71 to 78 s against 92 to 133 s on r10's
databases. The multipliers get the same cells, and the partial products
lose the setup margin. Global
route repair ended at WNS -3.16 ps (TNS -7.81 ps), against +36.09 ps for r10::

   Startpoint: u_out_bank[2].sample[2]$_DFF_P_
   Endpoint: u_gain[2]/high_qi[12]$_DFF_P_
                                    -3.16   slack (VIOLATED)

With ``ABC_AREA = 1``, ``rtl`` proved every point at ``1_synth`` but left 3
at ``3_place`` (``u_gain[5].sum_q[11]``, ``u_gain[6].sum_q[11]`` and
``u_gain[6].sum_q[14]``). The area script restructures less but still
restructures, so it only moves the cones nearer the limit. It also gives
62,304 cells after synthesis, 70,045 after the tree and 60% utilization after
placement. Setup at the tree reads 40 ps better than r10 with placement
parasitics, but global route repair ends at +12.53 ps, 24 ps short of r10.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - adder map
     - ABC_AREA = 1
   * - cells after synthesis
     - 43,372
     - 38,173
     - 62,304
   * - cell area after synthesis
     - 12,101.5 um2
     - 11,195.6 um2
     - 13,906.7 um2
   * - utilization after detailed placement
     - 53%
     - 50%
     - 60%
   * - points left to random cycles, 1_synth and 3_place
     - 8 and 4
     - 0 and 0
     - 0 and 3
   * - the same at 4_cts and 5_1_grt
     - 4 and 4
     - 0 and 0
     - not run
   * - slow setup and fast hold WNS at 4_cts, placement parasitics
     - +10.3, +13.0 ps
     - +0.4, +14.2 ps
     - +50.5, +17.1 ps
   * - setup WNS and TNS after global route repair
     - +36.09 ps, 0
     - -3.16 ps, -7.81 ps
     - +12.53 ps, 0
   * - cells at 5_1_grt, taps excluded
     - 50,760
     - 47,786
     - 70,267

The adder map is the setting that the cause calls for, and it makes the
proof complete, but it does not keep timing, so ``flow/config.mk`` is
unchanged. The partial products need about 40 ps back before it can go in.
Detailed routing, sign-off timing and the rest of sign-off were not run on
either trial, and the scan shift and the other project checks were not run
on them either.
