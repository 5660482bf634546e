r36: releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 3.0.1, the core-reset change by ECO
==================================================================================

A core reset of the minimum 3 cycles is over in the core about 7 ns after
the fall, while the APB side acts on it only from the third pclk edge. A core
transfer that starts at the first or second pclk edge after the fall raises
its request, the core serves it, and the APB side then ends it with
``apb_pslverr``. The change carries the APB side's view of the core reset
back into ``clk_core`` and lets the core arm only after it has seen that view
and then the request low (doc/plan.rst, Releases 1.0.1 to 3.0.1). It was made
by ECO on the final database of every release, commits 3385e2b to the one
that adds this record.

What was run
------------

1. The five release layouts, rebuilt from a clean clone of 3637b8a into the
   build folder that this work used: ``make finish`` then ``eco-finish``,
   ``make grade-finish`` then ``grade-mux``, and ``make compact-eco``, three
   chains side by side at 8 threads each, from 18:52 to 20:23 (1.0 and 2.0
   done at 19:31, 2.1 at 19:37, 1.1 at 19:55, 3.0 at 20:23). Their own
   sign-off and views were not run again here.
2. The bench's ``reset_window`` cases on the three changed copies and on 1.0's
   and 1.1's copies with the old ``swm_apb.sv`` (``make reset-bench``, ``make
   reset-bench-fault``), and the source checks of 1.1.1 and 2.0.1 (``make
   reset-ci-sources``).
3. The ECO (``make reset-eco-X``) on each release, one trial on 1.0's
   clock-tree database first, with routing left out, for ``equiv``.
4. For each release: the views (``make reset-handoff-X``,
   ``reset-handoff-commit-X``), ``signoff run signoff/reset/release_X.toml
   --record``, then the same with ``--release``, and the project's scripts
   (``make reset-final-scripts-X``).

The test
--------

The cases cut a CMD SWAP, a CMD WRITE to slot 5 and a SLOT write with a
reset of 3 cycles and 1 ps that falls 9.9, 9.6, 9.3 or 9.0 ns before the
pclk edge that starts the transfer, and again at the second edge with widths
of 3, 7, 12, 16 and 20 cycles, 72 cases in all. After each, CORE_STATUS,
SLOT, SWAPS (1.1's copy), the staging word and shadow-page words are read
back and checked against a plain core reset. On the copies without the
change the run fails at its first case, at both periods::

   BENCH FAIL SWAP started at pclk edge 4263, the first after a core reset falling 9.9 ns
   before it, 3 cycles wide: CORE_STATUS reads 0000001c with pslverr 0, a plain core reset
   leaves 00000000

With the change ``reset_in_command`` passes on 1.0's, 1.1's and the grade's
copies at 889 and 833 ps. Every case before 20 cycles failed on the old
copies; at 20 cycles some offsets pass there, by the phase of the two clocks.

The first version was a run of its own, and sign-off's design check failed
on 1.1.1: ``fail bench/runs: 13 runs (at most 12)``. The cases now run at the
end of ``reset_in_command``.

The ECO
-------

The trial on 1.0's ``4_cts.odb`` passed ``equiv`` (6 of 6) against the
resynthesized changed RTL, and the same database without the ECO failed it
(``u_apb.armed`` and the three new registers without a partner). ``crossings``
passed 8 of 8 with the new synchronizer listed.

On 2.0 the new flops first took their chain neighbour's copy of ``scan_en``,
which drove 92 pins. Routed again with three more, it read::

   u_map.swap_state[1]$_DFF_P_/SE        320.0  344.1  -24.1 (VIOLATED)

in a session that read no violation on 2.0's own database. The flops now take
the copy with the fewest loads whose driver lies within 30 um (4 loads on
2.0, 16 on 1.0 and 1.1, 19 on 3.0). In the same run release 1.1's timing stage
(``eco/timing_repair.tcl``) stopped::

   ECO timing before fast  setup    202.9 ps  hold    -4.0 ps
   [ERROR EST-0104] inconsistent parasitics state

Its own extraction reads -3.85 ps on a scan input on 2.0's final database as
well, where sign-off reads +1.6 ps, so the stage was dropped and sign-off
judges timing. On 2.1's database detailed routing failed on a net the ECO did
not touch::

   [ERROR DRT-0255] Maze Route cannot find path of net clock_trunk_1_net ...

That is the trunk with 2.1's hand-drawn segment. Release 2.1.1 is therefore
``grade/mux_eco/eco_wire.py`` on 2.0.1's final database, which drew the same
segment as on 2.0 (M4 2.559 um, M5 17.856 um, M6 37.392 um; ``MUX ECO
PASS``). One sign-off run of 1.1.1 and the first ECO run of 3.0.1 were killed
by the kernel for memory, with three sign-offs and two routers side by side,
and were run again.

.. list-table:: The ECO on each release
   :header-rows: 1

   * - release
     - cells added
     - nets rerouted (sign-off)
     - clock leaves joined
     - scan chain
   * - 1.0.1
     - 10
     - 32
     - 1 (``clock_leaf_13_net``)
     - chain 0, 287 to 290 flops
   * - 1.1.1
     - 10
     - 34
     - 1
     - chain 0, 287 to 290
   * - 2.0.1
     - 10
     - 24
     - 2
     - chain 0, 288 to 291
   * - 2.1.1
     - 10
     - 24 against 2.1
     - 2
     - chain 0, 288 to 291
   * - 3.0.1
     - 10
     - 48
     - 3
     - chain 1, 288 to 291

Sign-off
--------

.. list-table:: Sign-off with ``--release`` against each release's own figures
   :header-rows: 1

   * - figure
     - 1.0 / 1.0.1
     - 1.1 / 1.1.1
     - 2.0 / 2.0.1
     - 2.1 / 2.1.1
     - 3.0 / 3.0.1
   * - setup at SS, ``func``
     - +22.8 / +22.8 ps
     - +22.8 / +22.8
     - +13.0 / +13.0
     - +13.1 / +13.1
     - +8.8 / +8.8
   * - hold at FF, ``func``
     - +1.26 / +1.26
     - +1.26 / +1.26
     - +1.61 / +1.35
     - +1.81 / +1.70
     - +1.65 / +2.13
   * - hold at FF, ``shift``
     - +1.26 / +1.26
     - +1.26 / +1.26
     - +1.91 / +1.80
     - +0.73 / +0.45
     - +1.60 / +1.47
   * - power at TT (estimate)
     - 96.52 / 96.53 mW
     - 96.55 / 96.55
     - 103.37 / 103.38
     - 103.37 / 103.38
     - 98.25 / 98.25
   * - verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31
     - SIGNOFF PASS, 31
     - SIGNOFF PASS, 31
     - SIGNOFF PASS, 31

The release figures are from runs r14, r19, r26, r29 and r34. Power rests on
the typical-only SRAM views. ``frozen`` passed ports, pins, pin order, outline
and placement against each release's rebuilt final database, with 0 cells
moved, removed or resized.

The project's scripts passed on all five: the four-state reset run on the RTL
copy and the netlist, the scan shift through all 16 chains, the floorplan,
placement, reset-tree and cell-mix checks, and the clock-tree check at SS, TT
and FF in both modes. At SS in ``func`` it gives 305.3/49.5 ps (1.0.1),
305.0/49.5 (1.1.1), 312.8/64.0 (2.0.1), 315.3/64.0 (2.1.1) and 317.8/59.7
(3.0.1); 2.0.1 keeps 2.0's
listed miss in ``shift`` (98.6 ps).

The release path again
----------------------

With every ``reset_*`` variant and ``build/reset`` moved out of the build
folder, ``make reset-release`` at 7e1ed3a (before f9787d7 made 2.1.1 wait for
2.0.1) rebuilt the three syntheses, the
five ECOs, views, sign-offs with ``--release`` and scripts on the same
release layouts. All five final netlists equal the first run's byte for
byte, and every sign-off ended SIGNOFF PASS with 31 checks, its ``rebuilt``
finding the committed views equal. The project's scripts passed on all five,
with 2.0.1's listed clock-tree miss only, and the target exited with status 0
after 60m37s. One router of a second, hand-started chain for 3.0.1 beside it
was killed by the kernel for memory; the release path then built 3.0.1
itself.

CI
--

``.ci/run`` on a clean clone of 5af67bd with an empty ``HOME``, alone on the
machine, passed in 13m38s (peak 1.5 GB resident). It now runs the
``reset_in_command`` run on the three changed copies at both periods, the two
copies without the change, where it failed as it must, and the source checks
of 1.1.1 and 2.0.1. At 3526e23 it had taken 20m45s (run r35); the cause of
the difference was not looked into.

Not run
-------

- ``make signoff`` in one piece with ``make reset-release`` in it. Its last
  step, ``make reset-release``, ran on release layouts rebuilt from a clean
  clone, in this work's build folder, not in a clone of its own.
- The views of the five rebuilt releases against their committed copies
  (their own sign-off's ``rebuilt``).
- ``make known-risks`` and the bank-pair probe on the x.y.1 layouts; the
  change touches no bank path.
