r11: make signoff in a clean clone of 8c19af1
=============================================

A new clone of commit 8c19af1, with ``build`` a link to an empty folder and an
empty ``HOME``, ran ``make signoff`` while ``.ci/run`` ran in a second clean
clone of the same commit. It took 61 minutes, 46 of them in the flow.

::

   1_2_yosys    134 s      4_1_cts      283 s      5_2_route    1042 s
   Total       2745 s
   SIGNOFF PASS brazos_swm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` passed against the figures that r10 wrote to
``runs/signoff.csv``. Set beside r10's report, every sign-off figure is the
same but the RTL simulation time, and the final netlist is the same byte for
byte, although r10 started its tree from a copied placement and this run
started from nothing. ``lock`` is not applicable in a clone that has no
locked folder beside it.

The project's scripts in the same run::

   dprobe: PASS, all 64 pairs measure 4 over 3072 samples
   RESET_X PASS (RTL), RESET_X PASS (final netlist), SCAN SHIFT PASS
   CLOCK PASS in func and shift at SS, TT and FF (317.5 / 64.9 ps at SS)
   PLACED PASS, FLOORPLAN PASS, RESET TREE PASS, CELL MIX PASS

The hand-off views were written into ``build/handoff``. ``.ci/run`` passed
(exit status 0).
