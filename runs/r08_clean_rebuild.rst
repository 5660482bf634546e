r08: make signoff in a clean clone
==================================

A new clone of commit 45162ce, with ``build`` a link to an empty folder and an
empty ``HOME``, ran ``make signoff``: the flow from synthesis to GDS with the
outline now fixed in ``flow/outline.tcl``, the whole ``signoff run``, the
project's scripts on the final database, and the hand-off views. It took 54
minutes, 42 of them in the flow.

::

   1_2_yosys    109 s      4_1_cts      242 s      5_2_route    1141 s
   Total       2525 s
   SIGNOFF PASS brazos_swm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there because the clone has no locked folder beside
it; it passed in r07. ``record`` passed: every figure of ``runs/signoff.csv``
came out again. Set side by side with the two reports of r07, every sign-off
figure is the same but the RTL simulation time, and so are the final netlist,
the LEF abstract and the SS Liberty view, byte for byte. The fixed outline
therefore gives the same layout as the computed one, whose printed rule is
184.518 x 131.760 um, 51.8% of the core for cells and macros before taps.

The project's scripts in the same run::

   dprobe: PASS, all 64 pairs measure 4 over 3072 samples
   RESET_X PASS (RTL), RESET_X PASS (final netlist), SCAN SHIFT PASS
   CLOCK PASS at SS, TT and FF (309.8 / 62.8 ps at SS)
   PLACED PASS, FLOORPLAN PASS, RESET TREE PASS, CELL MIX PASS

CI (``.ci/run`` in a second clean clone of the same commit, with an empty
``HOME``) passed alongside.

DRC was also run with ``--seed`` 2, 3 and 4 on the r07 database, each on
another draw of 54 of the 266 windows; all three passed, with 32,984 to 33,870
markers in the rules that stock blocks break too.

The clock tree here is r07's, so the shift-mode skew is r07's 82.8 ps, over
the 80 ps limit; the clock script measured ``func`` only at the time of this
run (see r09 and r10).
