Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and ideal clocks before the tree, in ps. Hold
is at the fast corner. Cell counts leave out taps and include the scan-in tie
cells that chain stitching removes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - W
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - core (um2)
   * - `r01 <r01_w8_first_placement.rst>`_
     - bcaf5ff
     - 8
     - detailed placement
     - -1.4
     - -1.4
     - not read
     - not run
     - not run
     - 41,958
     - 22,737
   * - `r02 <r02_w9_placement.rst>`_
     - 21e6fd5
     - 9
     - detailed placement
     - +50.6
     - 0
     - -16.2
     - not run
     - not run
     - 48,171
     - 24,312
   * - `r04 <r04_first_route.rst>`_
     - 96c9328 and edits
     - 9
     - GDS, sign-off timing
     - +24.3
     - 0
     - -2.0 (func), -55.1 (shift)
     - 0
     - 3
     - 47,126 at global route
     - 24,312
   * - `r05 <r05_route_named_nets.rst>`_
     - dad0db7 and edits
     - 9
     - GDS, sign-off timing, layout and logic
     - +18.8
     - 0
     - +0.9 (func), -92.8 (shift)
     - 0
     - 0
     - 5,913.5 um2 of cells
     - 24,312
   * - `r06 <r06_scan_out_buffers.rst>`_
     - 2a2c15e, stitch rerun
     - 9
     - GDS, sign-off timing
     - +35.1
     - 0
     - -0.001 (func), -97.2 (shift)
     - 0
     - 0
     - 47,315
     - 24,312
   * - `r07 <r07_full_signoff.rst>`_
     - 088da5b
     - 9
     - GDS, whole sign-off, SIGNOFF PASS
     - +30.4
     - 0
     - +9.7 (func FF), +9.6 (shift FF)
     - 0
     - 0
     - 51,229
     - 24,312
   * - `r08 <r08_clean_rebuild.rst>`_
     - 45162ce, clean clone
     - 9
     - GDS, whole sign-off, SIGNOFF PASS
     - +30.4
     - 0
     - +9.7 (func FF), +9.6 (shift FF)
     - 0
     - 0
     - 51,229
     - 24,312
   * - `r09 <r09_gate_drive.rst>`_
     - 11caf20 and the ICGx3 edit
     - 9
     - GDS, whole sign-off, SIGNOFF PASS; shift skew 89.2 ps
     - +25.3
     - 0
     - +11.3 (func FF), +8.5 (shift FF)
     - 0
     - 0
     - 51,207
     - 24,312
   * - `r10 <r10_mux_join.rst>`_
     - 8c19af1
     - 9
     - GDS, whole sign-off, SIGNOFF PASS
     - +44.4
     - 0
     - +11.9 (func FF), +8.0 (shift FF)
     - 0
     - 0
     - 50,760
     - 24,312
   * - `r11 <r11_clean_rebuild.rst>`_
     - 8c19af1, clean clone
     - 9
     - GDS, whole sign-off, SIGNOFF PASS
     - +44.4
     - 0
     - +11.9 (func FF), +8.0 (shift FF)
     - 0
     - 0
     - 50,760
     - 24,312
   * - `r12 <r12_hold_classes.rst>`_
     - 8c19af1, under the renewed limits
     - 9
     - GDS, whole sign-off, SIGNOFF PASS
     - +44.4
     - 0
     - +11.9 (func FF), +8.0 (shift FF)
     - 0
     - 0
     - 50,760
     - 24,312
   * - `r13 <r13_gain_sum_proof.rst>`_
     - cb1f423, platform adder map
     - 9
     - global route
     - -3.2
     - -7.8
     - +16.0 (func FF)
     - 0
     - not run
     - 47,786
     - 24,312
   * - `r14 <r14_hold_at_the_cause.rst>`_
     - bf7b10e
     - 9
     - GDS, whole sign-off, SIGNOFF PASS
     - +22.8
     - 0
     - +1.3 (func FF), +1.3 (shift FF)
     - 0
     - 0
     - 46,625
     - 24,312
   * - `r15 <r15_wire_capacitance.rst>`_
     - de528eb, extracted wire capacitance, 4 threads
     - 9
     - detailed route
     - +43.5 (flow extraction)
     - 0
     - -0.5 (flow extraction)
     - 0
     - not run
     - not counted
     - 24,312
   * - `r16 <r16_clean_rebuild_failed.rst>`_
     - bf7b10e, clean clone
     - 9
     - GDS, whole sign-off, SIGNOFF FAIL (routing, DRC, LVS)
     - +22.8
     - 0
     - +1.3 (func FF)
     - 0
     - 2,584 markers on M3
     - 46,625
     - 24,312
   * - `r17 <r17_release_rebuild.rst>`_
     - fa3c6d7, clean clone, release 1.0
     - 9
     - GDS, whole sign-off, SIGNOFF PASS
     - +22.8
     - 0
     - +1.3 (func FF), +1.3 (shift FF)
     - 0
     - 0
     - 46,625
     - 24,312
   * - `r18 <r18_incremental_routing.rst>`_
     - release 1.0 layout, ECO at 8 ps
     - 9
     - GDS, sign-off routing, DRC, LVS and timing PASS
     - +22.8
     - 0
     - +5.4 (func FF), +5.4 (shift FF)
     - 0
     - 0
     - 46,653
     - 24,312
   * - `r19 <r19_release_1_1_eco.rst>`_
     - 3ca528b
     - 9
     - release 1.1: SWAPS by ECO on r14, GDS, SIGNOFF PASS
     - +22.8
     - 0
     - +1.26 (func FF), +1.26 (shift FF)
     - 0
     - 0
     - 46,753
     - 24,312
   * - `r20 <r20_release_1_1_rebuild.rst>`_
     - 3ca528b
     - 9
     - clean clone, make signoff: 1.0 and 1.1 both SIGNOFF PASS
     - +22.8
     - 0
     - +1.26 (func FF), +1.26 (shift FF)
     - 0
     - 0
     - 46,753
     - 24,312
   * - `r21 <r21_timing_833.rst>`_
     - 6ca7052, release 1.1 layout
     - 9
     - release 1.1 timed at 833 ps, no new layout; sign-off timing fails slack only
     - -33.2
     - -129.3
     - +1.26 (func FF), +1.26 (shift FF)
     - not run
     - not run
     - 46,753
     - 24,312
   * - `r23 <r23_release_rebuild_833.rst>`_
     - 2f830a2 and 069bae6
     - 9
     - clean clone, make signoff: 1.0 and 1.1 both SIGNOFF PASS
     - +22.8
     - 0
     - +1.26 (func FF), +1.26 (shift FF)
     - 0
     - 0
     - 46,753
     - 24,312
   * - `r24 <r24_grade_first_placement.rst>`_
     - 1d9aa8e
     - 9
     - release 2.0 (833 ps), 1.1's RTL, detailed placement
     - -68.0
     - -590.3
     - -12.2 (func FF, estimate)
     - not run
     - not run
     - 44,060
     - 24,312
   * - `r25 <r25_grade_levers.rst>`_
     - 1d9aa8e
     - 9
     - release 2.0 with levers, routed; sign-off passes all but the missing record row
     - +10.9
     - 0
     - +4.68 (func FF), +4.68 (shift FF)
     - 0
     - 0
     - 47,735
     - 24,312
   * - `r26 <r26_grade_function_form.rst>`_
     - 36faba7
     - 9
     - release 2.0, routed; SIGNOFF PASS and --release; own clock-tree check fails in shift at SS
     - +13.0
     - 0
     - +1.61 (func FF), +1.91 (shift FF)
     - 0
     - 0
     - 47,299
     - 24,312
   * - `r27 <r27_grade_clock_mux_eco.rst>`_
     - 6bf0836, 2b9e0fb
     - 9
     - release 2.0 with the trunk-fed APB clock mux and the grade ECO; sign-off fails slew (and hold before the ECO)
     - +8.4
     - 0
     - -1.63 before the ECO, +2.41 after (FF)
     - 0
     - 0
     - 47,280
     - 24,312
   * - `r28 <r28_release_2_0_rebuild.rst>`_
     - 2b9e0fb
     - 9
     - clean clone, make signoff: 1.0, 1.1 and 2.0 (--release) SIGNOFF PASS; exits 2 at 2.0's shift clock-tree check
     - +13.0 (2.0)
     - 0
     - +1.61 (2.0 func FF), +1.91 (2.0 shift FF)
     - 0
     - 0
     - 47,299 (2.0)
     - 24,312
   * - `r29 <r29_release_2_1_mux_eco.rst>`_
     - 72dd855
     - 9
     - release 2.1: metal-only ECO on 2.0 feeds the APB clock mux from the trunk; shift skew 98.6 to 64.0 ps; SIGNOFF PASS (--release)
     - +13.1
     - 0
     - +1.81 (func FF), +0.73 (shift FF)
     - 0
     - 0
     - 47,299
     - 24,312
   * - `r30 <r30_release_2_1_rebuild.rst>`_
     - 72dd855
     - 9
     - clean clone, make signoff: 1.0, 1.1, 2.0 and 2.1 (both --release) SIGNOFF PASS, exit 0; 2.0's clock-tree miss reported
     - +13.1 (2.1)
     - 0
     - +1.81 (2.1 func FF), +0.73 (2.1 shift FF)
     - 0
     - 0
     - 47,299 (2.1)
     - 24,312
   * - `r31 <r31_compact_first_floorplan.rst>`_
     - f8c0db9 (without r31's three changes)
     - 9
     - compact tile, first floorplan: global route failed
     - +72.8 (placement)
     - 0
     - not read
     - 230
     - not run
     - not counted
     - 18,101
   * - `r32 <r32_compact_clock_detours.rst>`_
     - f8c0db9
     - 9
     - compact tile: global route with no overflow; clock skew 224.3 ps on its routes
     - +71.9 (placement), +2.7 (global route)
     - 0
     - not read
     - 0
     - not run
     - not counted
     - 18,101
   * - `r33 <r33_compact_corridors.rst>`_
     - 079ca7e
     - 9
     - compact tile, corridors: global route over capacity (191); trials to a resistance-aware route, 61.3 ps of func skew
     - +25.5 (placement)
     - 0
     - not read
     - 191
     - not run
     - not counted
     - 18,101
   * - `r34 <r34_compact_release.rst>`_
     - 54dc18d, views and record rows in the next commit
     - 9
     - release 3.0: routed, ECO stage, SIGNOFF PASS (--record); 18,696 um2
     - +8.8
     - 0
     - +1.6 (func and shift FF)
     - 0
     - 0
     - 47,277
     - 18,101
   * - `r35 <r35_release_3_0_rebuild.rst>`_
     - 3526e23, scripts again at 3895d2a
     - 9
     - clean clone, make signoff: 1.0, 1.1, 2.0, 2.1 and 3.0 (three with --release) SIGNOFF PASS; exits 2 at the side-by-side reset-X runs, which pass once each netlist has its own folder
     - +8.8 (3.0)
     - 0
     - +1.6 (3.0 func and shift FF)
     - 0
     - 0
     - 47,277 (3.0)
     - 18,101
   * - `r36 <r36_core_reset_eco.rst>`_
     - 3637b8a rebuilt; ECO and sign-off at the commit that adds r36
     - 9
     - releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 3.0.1: core-reset ECO on each final database, SIGNOFF PASS (--record, then --release, 31 checks)
     - +8.8 (3.0.1)
     - 0
     - +0.4 (2.1.1 shift FF)
     - 0
     - 0
     - 47,287 (3.0.1)
     - 18,101
   * - `r37 <r37_reset_view_eco.rst>`_
     - ECO and sign-off at the commit that adds r37, on r36's x.y.1 databases
     - 9
     - releases 1.0.2, 1.1.2, 2.0.2, 2.1.2 and 3.0.2: reset-view ECO on each x.y.1 final database (2.1.2 as 2.1's wiring change on 2.0.2 with one gate in RVT), SIGNOFF PASS (--record, then --release, 31 checks)
     - +8.8 (3.0.2)
     - 0
     - +0.1 (3.0.2 shift FF)
     - 0
     - 0
     - 47,292 (3.0.2)
     - 18,101

Function runs on the RTL:

* `r03 <r03_bench_mutants.rst>`_: bench, coverage and mutants pass at f827093,
  with one survivor that no output can show.
* `r22 <r22_bench_833.rst>`_: release 1.1's bench at 833 ps. The swaps run's
  landing search failed on a correct design and now moves the frame phase when
  no read is in reach. Bench, coverage, mutants and gate simulation pass at 833
  and 889 ps.
