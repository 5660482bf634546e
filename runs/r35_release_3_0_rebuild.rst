r35: make signoff from a clean clone, releases 1.0, 1.1, 2.0, 2.1 and 3.0
========================================================================

A clean clone of commit 3526e23 was made beside the project's folder, so that
the locked files are found, and ran ``make signoff`` with an empty ``HOME``
and an empty ``build`` folder, alone on the machine. Before it, CI ran alone on
another clean clone of the same commit (below). ``make signoff`` runs three
chains side by side at 8 threads each:

- release 1.x's chain: 1.0 to GDS, its views, sign-off and scripts, then
  the 1.1 ECO, its views, sign-off and scripts;
- the grade's flow and 2.0's views;
- 3.0's flow, its ECO stage and its views.

It then signs 2.0 and 3.0 off with ``--release`` side by side while the 2.1
ECO runs and writes 2.1's views. It signs 2.1 off with ``--release``. Last, it
runs the scripts of 2.0, 2.1 and 3.0 side by side.

It took 2h59m28s and exited with status 2. Every release gave SIGNOFF PASS.
Two of the last three script runs failed, and those failures are the project's
(below). Its summary lines::

   Hold ECO: worst hold 1.26 ps, nothing to mend          (1.0)
   Hold ECO: worst hold 5.00 ps, nothing to mend          (2.0)
   SCAN ENABLE PASS                                       (3.0, on the global routes)
   SIGNOFF PASS brazos_swm: 30 passed; not applicable: frozen, antenna, levels, faults
   ECO: 1 cells added, 1 resized                          (3.0, func session)
   ECO: 6 of 48849 nets rerouted                          (3.0, shift session)
   trunk rule: 3 nets rerouted: clk_core clock_trunk_1_net clock_trunk_0_net
   ECO: 24 cells added, 0 resized; 44 of 48873 nets rerouted   (3.0, slew and hold)
   ECO: 128 cells added, 0 resized; 188 of 48349 nets rerouted (1.1)
   SIGNOFF PASS brazos_swm-eco: 31 passed; not applicable: antenna, levels, faults
   MUX ECO PASS                                           (2.1: 0 cells, nets rewired 2)
   SIGNOFF PASS brazos_swm_compact: 31 passed; not applicable: antenna, levels, faults  (--release)
   SIGNOFF PASS brazos_swm_1g2: 31 passed; not applicable: antenna, levels, faults      (--release)
   SIGNOFF PASS brazos_swm_1g2-mux: 31 passed; not applicable: antenna, levels, faults  (--release)
   reset_x: cannot run: vvp exited with 1
   /work/r35_clone/build/reset_x/netlist/reset_x.vvp:1003383: syntax error
   RESET_X FAIL                                           (2.1 and 3.0 netlists)
   FAIL skew          98.6 ps, limit   80.0 ps            (2.0, shift SS, reported)
   release 2.0: the clock-tree check reports its listed miss only (skew in shift at SS); release 2.1 closes it

The fault
---------

``tests/reset_x/reset_x.py --netlist`` compiled every netlist into the same
``build/reset_x/netlist/reset_x.vvp``. ``make signoff`` runs the last three
script targets side by side. In this run the first side-by-side script run, the
runs on 2.0's, 2.1's and 3.0's netlists compiled into that file together, and
two of them read a half-written image. The 1.0 and 1.1 netlist runs had
passed earlier, one at a time. Commit 3895d2a gives each netlist a folder of
its own (``build/reset_x/netlist_<name>``).

On this clone's build, brought to 3895d2a, the same last step was run again
in one piece, ``make -j 3 --output-sync=target grade-final-scripts
grade-mux-final-scripts compact-final-scripts``. It took 12m40s and exited
with status 0:

- RESET_X PASS on all three netlists and SCAN SHIFT PASS on all three;
- PLACED, FLOORPLAN, RESET TREE, CELL MIX and RISKS PASS on all three;
- PINS SAME PASS, and PINS SAME FAIL on the copy with two pins swapped (3.0);
- CLOCK PASS in all six runs on 2.1 and on 3.0;
- 2.0's listed miss reported as before.

No full ``make signoff`` has been run in one piece at 3895d2a. A second
run from a clean clone would take about three hours, past this work's
landing time, so it was stopped after 40 minutes and nothing from it is used
here. The fix changes only the reset-X script's work folder, and the one step
that failed passed on the same build after the fix.

Release 3.0 against r34
-----------------------

The 3.0 release run's figures equal r34's to the last digit of sign-off's
report, and the ECO stage made the same changes:

- setup in ``func`` +8.834, +204.213 and +268.526 ps at SS, TT and FF; in
  ``shift`` +1,727.8, +1,930.5 and +2,041.1 ps;
- hold in ``func`` +2.923, +3.822 and +1.646 ps; in ``shift`` +2.836, +3.580
  and +1.598 ps;
- clock skew 59.7 ps and port skew 33.7 ps; power 98.25 mW; IR drop 0.830%
  on VDD;
- 47,277 placed cells; die 18,695.76 um2; utilization 72.1%.

The clock-tree check gives 317.8/59.7, 247.2/49.7 and 206.7/44.6 ps in both
modes at SS, TT and FF. The known risks give the farthest pair (input bank 0
to output bank 7) 198.1 um apart at D = 4. ``frozen`` passed 2 of 2 items
(ports, pin order). ``rebuilt`` passed 7 of 7 for every release, so all 35
committed views of the five releases equal the rebuilt ones. The clone's
tracked files were unchanged at the end (``git status`` clean).

CI
--

``.ci/run`` on a clean clone of 3526e23 with an empty ``HOME``, alone on the
machine before this run, passed in 20m45s (peak 1.5 GB resident). That is the
first CI time since CI took in the compact tile's placement, its ``--early``
sign-off, its floorplan, IR-estimate and pin checks and their fault cases.
After the reset-X fix, CI on a clean clone of f9c9a95, again with an empty
``HOME`` and alone on the machine, passed in 21m00s.
