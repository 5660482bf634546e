r09: ICGx3 for gates that drive two leaves
==========================================

On r07 the spread of ``clk_core`` arrivals in ``func`` ran from 246.9 ps at
crossbar lane 0's stage registers to 309.8 ps at the same lane's output
registers (``u_xbar.lanes``). The clock path to the latest pin, at SS::

   clock_branch_2_5/Y (BUFx24)                                1074.31
   u_xbar.g_lane[0].g_stage[1].u_gate.u_icg/GCLK (ICGx1)   2 loads, 8.24 fF, slew 104.01, +56.28
   clock_leaf_195/Y (BUFx12)                               12 loads, +44.68
   u_xbar.lanes[23]$_DFF_P_/CLK                              1175.82

The ICGx1 drives two leaves about 25 um apart, with no gate buffer, since
the tree script buffers only gates with more than two leaves. In a copy of the
flow, ``flow/clock_tree.tcl`` gave each ICGx1 that drives two leaves the
ICGx3 of the same function (9 gates), and the flow ran again from the tree on
the placement of r08.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r09
   * - insertion and skew in func, SS (tests/clock)
     - 309.8 / 62.8 ps
     - 298.3 / 52.8 ps
   * - the same at TT and FF
     - 233.7 / 43.5, 192.2 / 34.5 ps
     - 229.2 / 40.1, 191.6 / 34.9 ps
   * - sign-off's clock_skew figure
     - 82.8 ps
     - 89.2 ps
   * - setup, func SS
     - +30.4 ps
     - +25.3 ps
   * - hold, func FF; hold and removal, shift FF
     - +9.7; +9.6 ps
     - +11.3; +8.5 ps

Sign-off passed every check again, but its ``clock_skew`` figure rose while
the functional spread fell. Both r07's and r09's figures equal the spread in
the ``shift`` mode, where ``clk_core`` also reaches the APB registers and the
reset synchronizers through the APB clock mux: 329.8 less 246.9 ps on r07,
and 334.6 less 245.5 ps on r09. The project's clock script measured ``func``
only until then; it now measures both modes, and reads 82.8 and 89.2 ps in
``shift`` at SS for r07 and r09, over the 80 ps limit. The mux joined the tree
under a branch of the third level, as a clock gate with a gate buffer does,
and its AND2 and AO21 are two cells where a gate is one, so the APB registers
take the clock one cell later than the others. r10 joins the mux one level
higher, under the root.
