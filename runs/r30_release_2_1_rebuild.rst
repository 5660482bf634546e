r30: make signoff from a clean clone, releases 1.0, 1.1, 2.0 and 2.1
=====================================================================

A clean clone of commit 72dd855, beside the project's folder so that the
locked files are found, ran ``make signoff`` with an empty ``HOME`` and an
empty ``build`` folder, with a CI run of another clone of the same commit
beside it for its first 13 minutes. ``make signoff`` runs release 1.x's chain
beside the grade's flow and 2.0's views, signs 2.0 off with ``--release``,
applies the 2.1 ECO, writes 2.1's views and signs it off with ``--release``,
then runs the grade's scripts on 2.0 (its clock-tree check through ``make
grade-clock-tree-listed``) and 2.1's scripts.

It took 101m51s (user 610m57s) and exited with status 0. Its summary lines::

   Hold ECO: worst hold 1.26 ps, nothing to mend          (1.0)
   Hold ECO: worst hold 5.00 ps, nothing to mend          (2.0)
   SIGNOFF PASS brazos_swm: 30 passed; not applicable: frozen, antenna, levels, faults
   ECO: 128 cells added, 0 resized
   ECO: net10719 loses its wire for u_map.gain_stage\[0\]\[311\]$_DFF_P_/SE (DRT-1231)
   ECO: 188 of 48349 nets rerouted
   ECO timing: nothing under the margins                  (func and shift)
   SIGNOFF PASS brazos_swm-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS brazos_swm_1g2: 31 passed; not applicable: antenna, levels, faults      (--release)
   cells added 0, removed 0, moved 0, resized 0; nets rewired 2: clock_root_net, clock_trunk_1_net
   MUX ECO PASS
   SIGNOFF PASS brazos_swm_1g2-mux: 31 passed; not applicable: antenna, levels, faults  (--release)
   MAP EQUIV PASS, dprobe: PASS (all 64 pairs measure 4), RESET_X PASS (RTL and netlists),
   SCAN SHIFT PASS, PLACED PASS, FLOORPLAN PASS, RESET TREE PASS, CELL MIX PASS, RISKS PASS   (2.0 and 2.1)
   FAIL skew          98.6 ps, limit   80.0 ps            (2.0, shift SS, reported)
   release 2.0: the clock-tree check reports its listed miss only (skew in shift at SS); release 2.1 closes it
   CLOCK WIRES PASS, and CLOCK WIRES FAIL on the damaged copy  (2.1)
   CLOCK PASS in all six runs                             (2.1; shift skew 64.0, 54.8, 54.8 ps at SS, TT, FF)

Every ``rebuilt`` check passed with 7 of 7 views, so all 28 committed views
of the four releases equal the rebuilt ones. Release 2.0's final netlist
equals r26's (SHA-256 49632a6b...) and release 2.1's equals r29's
(8c109e6b...). As the README says, 2.0's clock-tree miss is printed and does
not stop the run, and the run's status is 0 with every release at SIGNOFF
PASS and the scripts of 1.0, 1.1 and 2.1 passing. Release 1.1's ECO stopped
once with DRT-1231, as in every ECO on release 1.0's database; 2.1's ECO runs
no router.

CI (``.ci/run`` in the other clone, empty ``HOME``) passed in 12m41s beside
this run, not timed alone; it now also runs ``make grade-mux-same`` and its
fault case.
