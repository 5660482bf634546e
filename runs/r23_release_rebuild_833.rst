r23: make signoff in clean clones after the bench and timing changes for 833 ps
==============================================================================

The changes for the 1.2 GHz grade's first step (runs r21 and r22) touched
the bench part of ``eco/swaps.patch``, the bench runner, the timing and
probe scripts, the makefile and CI. Releases 1.0 and 1.1 must still rebuild
and sign off from main, so ``make signoff`` ran in clean clones, each with
an empty ``HOME`` and an empty ``build`` folder.

Commit 2f830a2
--------------

A clone of 2f830a2 ran ``make signoff`` in 66.4 minutes (real 66m23s),
with ``.ci/run`` of another clone beside it for part of the time. It rebuilt
release 1.0 from its sources and signed it off, applied the SWAPS ECO to the
rebuilt layout and signed that off, and ran the project's scripts on both
final databases. Its summary lines::

   Hold ECO: worst hold 1.26 ps, nothing to mend
   PASS  rebuilt      7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS brazos_swm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   ECO: 188 of 48349 nets rerouted
   ECO timing: nothing under the margins
   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS brazos_swm-eco: 30 passed; not applicable: lock, antenna, levels, faults

Both final netlists (``6_final.v`` of the base and of the ECO variant) are
the same byte for byte as those of the project's working build, which r14
and r19 made. The router stopped once with DRT-1231 on
``u_map.gain_stage[0][311]``'s SE pin, as in r18 to r20; that net lost its
wire and routed cleanly after it. The reset-X run and the scan shift passed
on both databases. Release 1.1's bench in sign-off ran the changed ``swaps``
run: bench 16 of 16, coverage 3 of 3 and mutants 2 of 2 passed at 889 ps.
``make signoff`` ended with exit status 0. The commits after 2f830a2 up to
eec141a changed only the bench runner ``tb/run_local.sh``, which
``make signoff`` does not run, the 1.0 manifest and documents.

CI time
-------

With the checks run side by side (``make ci``, ``CI_JOBS`` = 6, the flow
itself one job at a time), ``.ci/run`` passed in clean clones with an empty
``HOME``: 10m19s at 9736500, and 11m31s at eec141a
with ``make signoff`` running beside it. Before the change it took 22.5
minutes (run r20).

Commit 069bae6, on a new machine
--------------------------------

The machine was replaced after these runs, with ``signoff`` 1.6d in place of
the earlier version, and the working build went with it. A clean clone of
eec141a began ``make signoff`` on the new machine and passed release 1.0's
part (SIGNOFF PASS, 29 passed), but the machine was replaced again before
release 1.1's sign-off ended, so that run has no result. A clean clone of
069bae6, whose changes after eec141a are in documents only, then ran
``make signoff`` alone with an empty ``HOME`` and an empty ``build`` folder
in 67.2 minutes (real 67m11s, user 312m23s), and ended with exit status 0.
Its summary lines::

   Hold ECO: worst hold 1.26 ps, nothing to mend
   PASS  rebuilt      7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS brazos_swm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   ECO: 128 cells added, 0 resized
   ECO: net10719 loses its wire for u_map.gain_stage\[0\]\[311\]$_DFF_P_/SE (DRT-1231)
   ECO: 188 of 48349 nets rerouted
   ECO timing before slow  setup     22.8 ps  hold     9.6 ps
   ECO timing before fast  setup    265.3 ps  hold     1.3 ps
   ECO timing: nothing under the margins
   PASS  rebuilt      7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS brazos_swm-eco: 30 passed; not applicable: lock, antenna, levels, faults

The reset-X runs, the scan shift, the clock, placement, floorplan, reset tree
and cell-mix scripts passed on both final databases. With no earlier build on
this machine, the final netlists could not be compared with those of r14 and
r19 directly. The 14 committed hand-off views (``handoff/`` for 1.0 and
``handoff/release_1_1`` for 1.1: LEF, SS and FF Liberty, both SDCs, pin list
and scan DEF) equal the rebuilt ones byte for byte, and the scan DEF and the
Liberty timing follow from the placement, the scan order and the routing. The
rebuilt final netlists' SHA-256 sums, for the next rebuild to compare::

   ffa40a4593793e8f749b9dc75d4fbeee564143fe51afcd00b6d1cbc8c6f940cf  base/6_final.v (1.0)
   c274b16bda82827a294f992c4ac9aa290a380de79a3467eb66bf22b0dc04c962  eco/6_final.v (1.1)

When 069bae6 landed, its CI run took 1,166 s (19.4 minutes), alone, on the
machine before this one, of the same kind. A ``.ci/run`` of eec141a beside
the ``make signoff`` of eec141a took 26m40s there. On this machine, after
the ``make signoff`` above had ended, ``.ci/run`` of a clean clone of 069bae6
with an empty ``HOME`` passed alone in 9m51s (user 48m05s), exit status 0.
Why the landing run took about twice as long is not known; its log was not
read here.
