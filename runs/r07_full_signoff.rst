r07: shift hold repair, new mesh, whole sign-off
================================================

The flow was rebuilt from synthesis at commit 088da5b, with four changes
decided on runs r05 and r06:

- ``flow/shift_hold.tcl``, a step after the tree, reads the database with the
  shift constraints alone and repairs hold there (r06: -97.2 ps removal from
  ``presetn``, -44.3 ps hold from ``apb_pwdata``);
- a hold margin of 20 ps in place of 10 (r06: -0.001 ps at FF);
- the tree's balance keeps a leaf's buffer once its slew passes 60 ps at SS,
  in place of 70 (r06: 68.0 ps at TT on ten gain-lane clock pins);
- the M8 and M9 mesh at 10.8 um in place of 21.6 um (r05: 2.31% drop on VDD).

Then ``signoff run signoff/brazos_swm.toml`` ran every check, on a copy of the
results in ``build/signoff_inputs/r07``: first with ``--record``, which wrote
``runs/signoff.csv``, and failed only because the pending rows of r05 and r06
had nothing left under them; then, with those rows removed, once more.

::

   PASS  lock, placement, design, size, structure, grid, bench, coverage
   PASS  macros, crossings, equiv, parasitics, electrical, slack, corners
   PASS  lvs, gatesim, routing, constrained, clocks, exceptions, sdc, power
   PASS  mutants, rtl, ir, drc, goals, record
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brazos_swm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The flow's own lines::

   4_1_cts        [INFO RSZ-0046] Found 5451 endpoints with hold violations.
                  [INFO RSZ-0032] Inserted 6879 hold buffers.
   4_2_shift_hold Shift mode before repair: worst slack min -96.58, tns min -598.72
                  [INFO RSZ-0046] Found 88 endpoints with hold violations.
                  [INFO RSZ-0032] Inserted 91 hold buffers.
                  Shift mode after repair: worst slack min 15.73
   5_1_grt        no overflow on any layer; 80 more hold buffers
   5_2_route      [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 or r06
     - r07
   * - setup slack, func SS
     - +35.1 ps (r06)
     - +30.4 ps
   * - hold slack, func SS, TT, FF
     - FF -0.001 ps (r06)
     - +29.4, +19.5, +9.7 ps
   * - hold and removal slack, shift
     - -97.2 ps at SS (r06)
     - removal +55.6 ps at SS, +9.6 ps at FF; hold as in func
   * - setup slack, shift SS
     - +1,941 ps (r05)
     - +1,783 ps
   * - clock-pin slew at TT
     - 68.0 ps on 10 pins (r06)
     - 42.8 ps at most
   * - clock insertion and skew, SS (tests/clock)
     - 316.4 / 70.3 ps (r06)
     - 309.8 / 62.8 ps
   * - the same at TT and FF
     - 231.3 / 42.9, 192.3 / 36.1 ps (r05)
     - 233.7 / 43.5, 192.2 / 34.5 ps
   * - static IR drop, VDD and VSS
     - 2.31% on VDD (r05)
     - 1.42% (9.93 mV) and 1.36% (9.51 mV)
   * - power, of which macros
     - 96.1 mW, 60.3 mW (r05)
     - 97.5 mW, 60.3 mW
   * - placed cells, taps and fill excluded
     - 47,315 (r06)
     - 51,229
   * - SLVT share of cells
     - 21.7% (r05)
     - 20.1%
   * - utilization after routing
     - not recorded
     - 55.0% (13,363 of 24,312 um2)
   * - router violations, DRC, LVS
     - 0, not run, not run
     - 0, pass, pass

The power, IR and macro-path timing figures rest on the typical-only SRAM
views, with the macros at the specification's 3, 5 and 1 mW, and are estimates.
DRC ran the flow's deck on 54 of the die's 266 windows of 10 um, which is what
the command checks on a die of this size, and found 34,363 markers in 17 rules
that stock blocks break too, and none in any other rule. LVS traced the GDS's
metal and vias to every pin with no open or short; ASAP7 has no device-level
deck. equiv proves all but 4 of 16,990 compare points, four gain sum bits,
which rest on 20,000 random cycles.

The hold margin of 20 ps more than doubled the hold buffers of the tree step
(3,018 in r06, 6,879 here), which is most of the growth from 47,315 to 51,229
cells. Sign-off still reads only +9.7 ps at FF, so the routed layout loses
about 10 ps of the margin; a smaller margin would have left a miss.

Worst setup path, func SS, from sign-off's report (trimmed)::

   Startpoint: u_out_bank[5].sample[21]$_DFF_P_ (clocked by clk_core)
   Endpoint: u_gain[5]/high_ii[13]$_DFF_P_ (clocked by clk_core)
     0.2869 ^ u_out_bank[5].sample[21]$_DFF_P_/CLK   after the out-bank read gate and leaf
     0.4225 ^ u_out_bank[5].sample[21]$_DFF_P_/QN
     0.5659 v u_gain[5]/place9361/Y (BUFx5)          fan-out of 27
     ...      AND2, four XOR/XNOR, AO32, AO221, NAND2, AOI211, AO211, OA21, AND3, OR3, XOR2
     1.0774 v u_gain[5]/high_ii[13]$_DFF_P_/D        data arrival
     1.1342 ^ u_gain[5]/high_ii[13]$_DFF_P_/CLK      after the product gate, gate buffer and leaf
     1.1077   data required, after 27 ps uncertainty and 14.7 ps setup
     slack 0.0304

It is the upper partial product of gain stage 1. With the derates, the
capture clock arrives 41.7 ps before the launch clock (0.2452 against
0.2869 ns), and 15.2 ps of that comes back as clock reconvergence pessimism.

Worst hold path, func FF: ``u_map.staging[127]`` to the write data pin
``wd_in[127]`` of the map's page 1 low macro, +9.7 ps; the same endpoint at
shift FF. Worst removal: ``presetn`` to ``u_apb_rst_sync.release_stages[0]``,
+9.6 ps at shift FF.

The project's scripts on the final database (``make final-scripts``): the
bank-pair probe reads 4 cycles for all 64 pairs, the four-state reset run
passes on the RTL and on the final netlist, the scan shift passes through all
16 chains, the clock script passes at SS, TT and FF, and the placed-database,
floorplan, reset-tree and cell-mix checks pass.

Sign-off's ``clock_skew`` figure reads 82.8 ps. This record first took it
for the spread of the derated arrivals, which was wrong: r09 showed that it is
the spread in the ``shift`` mode, where ``clk_core`` also reaches the APB
registers through the clock mux (329.8 less 246.9 ps). ``tests/clock``, which
then measured ``func`` only, now measures both modes and reads the same
82.8 ps in ``shift`` here, over the 80 ps limit. r07 therefore missed the skew
target in ``shift``; r10 meets it.

The hand-off views were written by ``make handoff``: GDS, LEF abstract,
Liberty at SS and FF (one session a corner), netlist, SPEF and both SDCs.

.. image:: r07_routed.png
   :width: 600
