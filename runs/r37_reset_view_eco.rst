r37: releases 1.0.2, 1.1.2, 2.0.2, 2.1.2 and 3.0.2, the reset-view change by ECO
=================================================================================

In the x.y.1 releases the core waits for ``core_in_reset`` through a two-flop
synchronizer. A second short ``rst_core_n`` pulse that falls in the pclk cycle
before the APB side's view of the first ends leaves ``core_in_reset`` low for
one pclk cycle. The core is out of its second reset while the first view is
still in the synchronizer, takes it for its own, arms, and serves a transfer
that starts at the fifth pclk edge after the first rise. The change feeds the
synchronizer with ``core_in_reset`` ANDed with the first plain flop of
``u_core_rst_pclk_sync`` showing the reset, which ends one pclk edge earlier,
and lets the flag that keeps the view take it only when it is high at two
clk_core edges in a row (doc/plan.rst, Releases 1.0.2 to 3.0.2). It was made
by ECO on the final database of every x.y.1 release, from commit 1a3b210 to
the one that adds this record.

What was run
------------

1. The mended RTL on the three core-reset copies, first with the bench's
   existing ``reset_in_command`` (pass), then with the new ``reset_twice``
   cases (``make view-bench`` on the three changed copies at 889 and 833 ps,
   ``make view-bench-fault`` on the same copies with the x.y.1 RTL).
2. The source checks of 1.1.2 and 2.0.2 (``make view-ci-sources``), whose
   mutant run left one new survivor, and the unit bench written for it
   (``make view-glitch``, ``make view-glitch-fault``).
3. The ECO (``make view-eco-X``) on the final databases of 1.0.1, 1.1.1,
   2.0.1, 2.1.1 and 3.0.1, as they were in the build folder after run r36,
   three and then two at a time.
4. For each release: the views (``make view-handoff-X``,
   ``view-handoff-commit-X``), ``signoff run signoff/view/release_X.toml
   --record``, the same with ``--release``, and the project's scripts
   (``make view-final-scripts-X``).

The test
--------

The 112 ``reset_twice`` cases take a first core reset of 3 or 15 cycles, then
a second of 3, 4, 5 or 8 cycles and 1 ps that falls 9.8, 9.3, 8.8, 8.3, 7.8,
7.3 or 6.8 ns before the fourth pclk edge after the first rise, and start a
CMD SWAP or a SLOT write of 37 at the fifth. Each case checks where the second
fall came and that the transfer ended with ``apb_pslverr``, then reads back
``CORE_STATUS``, ``SLOT`` and, on the 1.1 line, ``SWAPS``. At the end the map
is loaded again and must pass traffic. On the copies with the x.y.1 RTL the
run fails at its first case, at both periods::

   BENCH FAIL SWAP started at pclk edge 38183 after core resets of 3 and 3 cycles, the second
   falling 9.8 ns before the fourth pclk edge after the first rose: CORE_STATUS reads 0000001c
   with pslverr 0, a plain core reset leaves 00000000

With the bench's stop after the first miss lifted on a scratch copy, 87 to 96
of the 112 cases failed there:

.. list-table:: Cases that fail on the x.y.1 RTL
   :header-rows: 1

   * - copy
     - 889 ps
     - 833 ps
   * - 1.0's
     - 91
     - 96
   * - 1.1's
     - 87
     - 94
   * - the grade's
     - 87
     - 94

Second pulses of 3 and 4 cycles fail everywhere. At 5 cycles only the 6.8 ns
lead passes, on 1.1's and the grade's copies at 889 ps, and at 8 cycles the
9.8 ns lead fails everywhere while the shorter leads pass from 9.3 ns (889 ps)
or 8.8 to 8.3 ns (833 ps). Those cases stay in, since they lie in the window.
With the change ``reset_in_command`` passes on all three copies at both
periods, and the full bench passes on 1.1's copy at 889 ps.

The first source check of 1.1.2 passed ``mutants`` with a note::

   survivor 100 (control): .../view/src_1_1/rtl/swm_apb.sv:161: u_apb.reset_view_last stuck at 1
   in 'reset_view && reset_view_last', in the logic of u_apb.reset_view_seen

That is the glitch filter. In zero-delay simulation the AND of two flops that
change at one edge never glitches, so no bench case of the whole block can
tell the filter from its absence. ``tests/reset_view/view_glitch_tb.sv``
drives ``swm_apb`` alone: the first plain flop falls 100 ps before the second
rises, around a clk_core edge, after a second short reset, and a SLOT write
starts at the next pclk edge. It passes on the three copies and fails on the
mutant::

   VIEW GLITCH FAIL transfer between the resets was served 1 times by a core that saw only a
   glitch of its view

The survivor stays in sign-off's notes, since sign-off's mutant run reads the
block's bench only.

The ECO
-------

.. list-table:: The ECO on each release
   :header-rows: 1

   * - release
     - cells added
     - nets touched by the ECO
     - nets rerouted (sign-off)
     - clock leaf
     - scan chain
   * - 1.0.2
     - 5
     - 12
     - 22
     - ``clock_leaf_13_net``
     - chain 0, 290 to 291 flops
   * - 1.1.2
     - 5
     - 12
     - 20
     - ``clock_leaf_13_net``
     - chain 0, 290 to 291
   * - 2.0.2
     - 5
     - 13
     - 17
     - ``clock_leaf_28_net``
     - chain 0, 291 to 292
   * - 2.1.2
     - 5
     - 2.1's wiring change on 2.0.2
     - 17 against 2.1.1
     - as 2.0.2
     - as 2.0.2
   * - 3.0.2
     - 5
     - 13
     - 21
     - ``clock_leaf_28_net``
     - chain 2, 288 to 289

Each ECO ran in 14 to 16 minutes at 8 threads, with no routing violation
left. On 2.1.1's database detailed routing stopped on a net that the ECO had
not touched, as it did for 2.1.1 on 2.1::

   [ERROR DRT-0255] Maze Route cannot find path of net clock_trunk_1_net in worker of routeBox
   ( 28500 15390 ) ( 86070 17670 ).

Release 2.1.2 is therefore ``grade/mux_eco/eco_wire.py`` on 2.0.2's final
database, which drew the same segment as on 2.0 (M4 2.559 um, M5 17.856 um,
M6 37.392 um; ``MUX ECO PASS``). Its first sign-off then failed one item::

   fail hold/shift/FF: -0.002556 ns (at least 0), u_core_rst_pclk_sync.plain_stages[0]$_DFF_P_/QN
   to u_apb.u_reset_view_sync.stages[0]$_DFF_P_/D; 1 of 11647 endpoints miss

On 2.1's tree the APB registers take clk_core from the trunk, so the first
plain flop is clocked at 143.8 ps against the synchronizer's 201.3 ps, and
the path through the LVT AND gate takes 62.8 ps. An STA session on the same
database and parasitics read 4.6 ps more through the RVT gate, which has the
same footprint and pins, so ``eco/reset/view_vt.tcl`` swaps it after the
wiring change and no wire moves. Sign-off then read +2.2 ps on that path and
+0.51 ps on the worst one, a scan input.

Sign-off
--------

.. list-table:: Sign-off with ``--release`` against each x.y.1 release's own figures
   :header-rows: 1

   * - figure
     - 1.0.1 / 1.0.2
     - 1.1.1 / 1.1.2
     - 2.0.1 / 2.0.2
     - 2.1.1 / 2.1.2
     - 3.0.1 / 3.0.2
   * - setup at SS, ``func``
     - +22.8 / +22.8 ps
     - +22.8 / +22.8
     - +13.0 / +13.0
     - +13.1 / +13.1
     - +8.8 / +8.8
   * - hold at FF, ``func``
     - +1.26 / +1.26
     - +1.26 / +1.26
     - +1.35 / +1.74
     - +1.70 / +1.77
     - +2.13 / +2.14
   * - hold at FF, ``shift``
     - +1.26 / +1.26
     - +1.26 / +1.26
     - +1.80 / +1.87
     - +0.45 / +0.51
     - +1.47 / +0.11
   * - power at TT (estimate)
     - 96.53 / 96.53 mW
     - 96.55 / 96.55
     - 103.38 / 103.38
     - 103.38 / 103.38
     - 98.25 / 98.26
   * - IR drop
     - 1.42% / 1.42%
     - 1.42% / 1.42%
     - 1.48% / 1.48%
     - 1.48% / 1.48%
     - 0.83% / 0.83%
   * - verdict
     - PASS, 31 checks
     - PASS, 31
     - PASS, 31
     - PASS, 31
     - PASS, 31

On 3.0.2 the new path from the first plain flop through the AND gate is the
worst hold path in ``shift`` at FF, at +0.11 ps; it was not changed. The
``frozen`` check held ports, pins, pin order, outline and placement against
each x.y.1 final database, with 0 cells moved, removed or resized, and
``crossings`` passed 8 of 8 with the AND in front of the synchronizer's
first stage.

The project's scripts passed on all five final databases: reset-X on the RTL
and the netlist, scan shift, floorplan, placement, reset tree, cell mix and
the clock tree at SS, TT and FF in both modes. On 2.0.2 the clock-tree check
printed its listed miss (98.6 ps in ``shift`` at SS) and nothing else.

Views
-----

The LEF, the pin list and both SDCs equal the x.y.1 releases' (the SDCs after
their first line). One scan chain is one flop longer. The largest change of a
Liberty arc against x.y.1, SS and FF:

.. list-table::
   :header-rows: 1

   * - release
     - arcs on ``rst_core_n``
     - any other arc
   * - 1.0.2
     - 0.42, 0.39 ps
     - 1.74, 0.99 ps
   * - 1.1.2
     - 0.45, 0.40
     - 0.99, 0.51
   * - 2.0.2
     - 0.40, 0.38
     - 0.46, 0.46
   * - 2.1.2
     - 0.41, 0.39
     - 0.47, 0.46
   * - 3.0.2
     - 0.02, 0.01
     - 0.70, 0.19

The release path was then run once end to end. With every ``view_*``
variant and ``build/view`` moved out of the build folder, ``make
view-release`` (the last step of ``make signoff``) rebuilt all five in
58m28s with status 0. Every ``--release`` sign-off passed with 31 checks,
``rebuilt`` against the committed views among them, the scripts passed with
2.0.2's listed miss only, and all five final netlists were byte-equal to the
first run's.

What was not run
----------------

- ``make signoff`` in one piece, and ``make view-release`` from a clean
  clone. The x.y.1 databases that the ECOs started from are the ones that
  run r36 rebuilt.
- The bank-pair probe and the known-risks measurements on the x.y.2 layouts.
- The bench's ``reset_twice`` cases put the second fall at the nominal
  position only, since the bench's clocks never share an edge; a release
  that meets a pclk edge's setup window comes one edge later.

.. figure:: r37_view_eco_area_1_0_2.png

   Release 1.0.2: the 4 new cells and the flop with the changed synchronizer
   flops and flag (red) and the 12 rerouted nets (orange).
