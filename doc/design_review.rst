Brazos-SWM design review
========================

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
(area and pin counts, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards) and recomputed its budgets. The
budgets held: 6,981 um2 of macros with 36 macro clock pins, a core near 185 x
131 um at 52%, 208 pins on each of the west and east edges and about 119 on the
south, no stage above about 450 ps of the 889 ps at the slow corner, a latency
of 137 cycles, read-to-write of 4, and map words of 232, 248 and 264 bits at
W = 7, 8 and 9 within 277. The faults below were found, and the plan and the
interface carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The map is read L cycles ahead of the bank read. With L = 2 and the swap
       taking effect at the bank-read boundary, a request reaching the core one
       cycle before it gives slots 0 and 1 the old map and the rest the new one.
     - serious
     - Swap points are at the map read of slot 0. A later request waits a frame,
       and the output half follows one frame after the input half.
     - bench run with two maps that differ everywhere and the request swept over
       all 64 phases of a frame
   * - R2
     - A swap is acknowledged, then a core reset clears the acknowledge before
       pclk sees it. The core leaves reset, still sees the request, and swaps
       at once while the host is told the command failed. A short core reset
       is over in the core before pclk sees it, and a second short one that
       falls just before pclk's view of the first ends leaves that view low
       for one pclk cycle, so a request raised then can act in the same way.
     - serious
     - rst_core_n has its own synchronizer into pclk. A transfer in flight at a
       core reset ends with an error and drops its request. The APB side's
       view of the core reset is taken into clk_core by a two-flop
       synchronizer, and after its reset the core acts only once it has seen
       that view and then the request low. The view ends one pclk edge
       before STATUS bit 0 falls, and the core takes it only when it is high
       at two clk_core edges in a row, so a request raised in the first pclk
       cycles after a short pulse or between two short pulses never acts
       either (releases 1.0.2, 1.1.2, 2.0.2, 2.1.2 and 3.0.2).
     - bench run ``reset_in_command``, pulsing rst_core_n for 8, 12, 20 and
       40 cycles inside a swap and a map write. From release 1.0.1 on, the
       same run also holds the ``reset_window`` cases, at 889 and 833 ps.
       Core resets 3 cycles and 1 ps wide fall 9.0 to 9.9 ns before the
       pclk edge that starts a CMD SWAP, a CMD WRITE to a slot other than 0
       or a SLOT write, and again with the start at the second pclk edge and
       widths up to 20 cycles. CORE_STATUS, SLOT, SWAPS (all releases but
       1.0.1 and 1.0.2), the staging word and the shadow page's words are
       then read back. From release 1.0.2 on, it also holds the
       ``reset_twice`` cases: a first reset of 3 or 15 cycles, a second of
       3, 4, 5 or 8 cycles and 1 ps falling 6.8 to 9.8 ns before the fourth
       pclk edge after the first rise, and a CMD SWAP or SLOT write at the
       fifth, with CORE_STATUS, SLOT and SWAPS read back.
       ``tests/reset_view`` drives ``swm_apb`` alone with a 100 ps glitch on
       the view.
   * - R3
     - A clock gate on the output valid closes after slot 63, so out_valid stays
       high with slot 63 repeated, and with no traffic a synchronous reset never
       reaches the register.
     - serious
     - Valid, frame-start and every register with a reset stay on the free clock.
       Gates serve data registers only.
     - four-state reset run, gate simulation from random starts, bench run with
       a traffic gap and a rejected frame
   * - R4
     - The first map is loaded in running traffic. A global "swap done" flag
       raises out_valid on the last slots of a frame switched by the unloaded
       page.
     - moderate
     - A map loaded bit travels with each frame beside the accepted bit, taken at
       the frame's slot-0 map read.
     - bench run loading the first map in traffic
   * - R5
     - The kit Liberty of each fake macro charges about 3 mW per clock pin, and
       sign-off adds the specified macro power on top, so the macros count about
       170 mW against 60.
     - moderate
     - Power and IR analysis read run-time copies of the macro views with the
       placeholder power removed and timing untouched.
     - sign-off power check on the first routed database (macro_power_mw)
   * - R6
     - A strip under 14 um gets no tap rows. The input band needs 44.7 um for a
       capture strip and a bank channel against 40 planned, and a 64x21 beside
       its 64x256 did not fit.
     - moderate
     - 46 um input band, the 64x256 pair side by side facing one channel with
       each 64x21 north of it, output banks north of the map, 58 um gain band.
     - floorplan run through tap insertion listing each strip's rows, CI
       floorplan check
   * - R7
     - With one more crossbar stage and the output-bank offset still a + 4,
       output slot 0 is read at the edge that writes internal slot 63, so a
       reversal map reads stale data.
     - minor
     - The offsets a, b and the map lead are derived from the stage counts in
       the package.
     - bench reversal maps in both stages, read-to-write measurement at D = 4,
       and a build at D = 5 with the same maps
   * - R8
     - After a swap request, a frame start every cycle or every 32 cycles keeps
       restarting the slot counter before the slot-0 map read, so the swap never
       lands and every map access is refused.
     - minor
     - A change of frame phase drops the frames in flight and completes a
       pending swap at once.
     - bench run with frame starts every cycle and every 32 cycles for 20 frames
   * - R9
     - The reset synchronizers assert asynchronously and feed synchronous logic.
       A map write waits for its acknowledge when rst_core_n falls just before a
       pclk edge. The request and apb_pready logic see the fall, apb_pslverr on a
       slower path misses it, and the host reads success for a cancelled write.
       In clk_core the page pointer can clear one edge before a map write strobe,
       which then overwrites the active page.
     - serious
     - Two plain flops on the destination clock follow each reset synchronizer,
       and every synchronous reset and the core-reset status come from the second.
       rst_core_n must be low for at least 3 clk_core cycles.
     - reset tree check of the placed database (cleared flops reach only flop
       data inputs), bench runs core_reset and reset_in_command, static timing
       of the reset nets as synchronous paths

Release 1.1
-----------

The change that adds ``SWAPS`` by ECO was reviewed in the same way before the
work, and these faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The nearest leaf to the count could be one below the APB clock mux,
       which is pclk in ``func``, so most one-cycle completions are missed
       and the count crosses domains unsynchronized. A leaf below an ICG is
       closed while the block is unlocked and in core reset.
     - serious
     - The count flops join only ungated ``clk_core`` leaves that keep the
       tree's leaf rule (``eco/swaps_eco.tcl``).
     - bench run ``swaps`` (swaps counted while unlocked), and ``equiv``'s
       clock check on the ECO's layout
   * - E2
     - Editing ``flow/hold_eco.tcl`` for the ECO's routing breaks the frozen
       1.0 scripts, and a rebuild of 1.0 would not show it, because the
       repair branch is not taken there.
     - serious
     - The 1.0 flow stays unchanged, and the ECO's routing is in its own
       scripts under ``eco/``.
     - ``make eco-release-check`` in CI against ``eco/release_1_0.sha256``,
       and the 1.0 sign-off in ``make signoff``
   * - E3
     - r16 failed with no ECO buffer at all, because the layout was extracted
       in the session that wrote it. An ECO stage that extracts that way fails
       in the same way, and would be counted as a failed routing attempt.
     - serious
     - Every extraction reads a saved copy in a session of its own and the
       writing session reads only the SPEF.
     - ``make eco-nochange``: a pass of the timing stage with nothing to
       repair writes a database equal to its input byte for byte
   * - E4
     - A 16-bit count needs 65,536 swaps (about 4 ms) to wrap, far over the
       bench's 40 s budget, so its upper bits could not be tested.
     - minor
     - The count has 8 bits.
     - bench run ``swaps``, the wrap case (257 swaps while unlocked)

Release 2.0, the 1.2 GHz grade
------------------------------

The plan for the grade (release 1.1 closed at an 833 ps ``clk_core``) and its
draft limits were reviewed in the same way before any work on it, and these
faults were found. Each row is closed by the runs that it names (runs r21 to
r28).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 833 ps a pclk period is 12 core periods and 4 ps, so the core edges
       that can serve a read keep their slot modulo 4 for about 208 pclk
       cycles. The ``swaps`` run needs the landing edge of a swap and the
       edge after it in turn, and its 400-cycle search stopped with "no read
       can be served at the landing edge of a swap" on a correct design. The
       old bench failed so at 0.826, 0.833, 0.859, 0.860, 0.875 and 0.885 ns.
     - serious
     - When the present frame phase gives no read in reach, the search moves
       the phase with a frame start at a chosen slot while no swap is
       pending. The clock and every check of the run stay as they were, and
       the schedule at 889 ps is unchanged.
     - sign-off's bench, coverage, mutants and gate simulation at 833 ps
       (``signoff/brazos_swm_1g2.toml``) and at 889 ps (release 1.1's
       configuration), and the 1 ps sweep from 0.800 to 0.900 ns (run r22)
   * - G2
     - With ``MAP_LEAD`` at 4 the slot-0 map read moves from T + 62 to
       T + 61, so a pending swap moves ``out_page`` and steps the count at
       T + 125. The ``swaps`` run's read of ``SWAPS`` at T + 126 then gets the
       count plus one, and the status reads fail the same way, at 889 ps too.
     - serious
     - ``MAP_LEAD`` stays 3. Coefficient recoding goes into the output half's
       spare registers after the map macros (``GAIN_LAG`` 8,
       ``OUT_ADDR_LAG`` 6), and the input half needs none.
     - the locked bench (``MAP_READ_SLOT`` 62) on the grade's RTL: sign-off's
       bench, gate simulation, coverage and mutants at 833 ps on the grade
       (runs r26 and r28). The grade keeps ``MAP_LEAD`` 3 and recodes no
       coefficient, since placement closed gain stage 1 (runs r24, r25).
   * - G3
     - The input and output budgets at 833 ps are 833 - 356 - 27 = 450 ps and
       406 ps, not 477 and 433. Port 0's valid and frame start form the
       start, relock and phase-change terms ahead of the frame timer, the
       swap state, the page pointers and the count, and no register can go
       in, because the bench reads ``SWAPS`` and the status at the phase
       change and the edge after it.
     - serious
     - The budget uses 450 and 406 ps and gives port 0's frame logic a class
       of its own. Release 1.1's layout is timed at 833 ps by class before
       any lever is chosen. The grade's RTL forms the next states for both
       values of the phase change and selects last, and the lock and swap
       flops go near port 0's pins.
     - the class table of release 1.1 at 833 ps (run r21: port 0's frame
       logic keeps +8.0 ps, after the 1.1 ECO took 34.8 ps of it); the
       grade's placement before and after the select-last RTL and the flop
       moves (-33.1 ps in r24, +19.7 ps in r25), its proof against 1.1's map
       (``make grade-map-equiv``), and the grade's sign-off timing (runs r27 and r28)
   * - G4
     - The bank-pair probe read ``rtl/`` only, the timing and known-risk
       scripts read the 889 ps SDC, and the bench runner ran 1.0's RTL at
       0.889 ns, so each would pass on 1.0's sources whatever the grade
       changed, and time every stage 56 ps too kindly.
     - minor
     - The probe, the reset-X run, the timing and known-risk scripts and the
       bench runner take the source folder, SDC and period as arguments,
       with 1.0's as defaults. The grade has its own targets
       (``make grade-dprobe``, ``grade-reset-x``, ``grade-bench``).
     - ``make grade-dprobe-fault`` (a copy with ``PAIR_DELAY`` 6 fails the
       limit of 5), the reset-X run at 833 ps (93 held core edges against
       87), the runner at 833 ps on the old bench (the ``swaps`` failure,
       run r22), the timing scripts under the 833 ps SDC (worst setup -33.2
       ps against +22.8, known-risk stages 56 ps lower, run r21), and
       ``make triage-fault``, whose case ``other_period`` stops the triage
       on a report timed at another period
   * - G5
     - A project may narrow a locked pending row, so under a row of ``*`` the
       grade could list its bench as open and land.
     - minor
     - None, not adopted. The open list is what lets a speed job list a miss
       honestly. ``--release`` admits nothing open, and SIGNOFF PASS needs
       the bench, so a listed bench failure stays visible and blocks the
       release.
     - ``signoff run --release`` on the grade's configuration, with nothing
       open and the whole bench passing (runs r27 and r28)
   * - G6
     - A new placement orders the scan chains afresh, as 1.0 (287 to 288
       flops) and 1.1 (287 to 296) already differ, and the SDCs change with
       the period, so integration takes more than new timing views.
     - minor
     - The grade hands over new SDCs, Liberty views and a scan DEF, with the
       LEF and pin list equal to 1.1's (doc/integration.rst, Release 2.0).
     - the grade's ``[[rebuilt]]`` views in ``handoff/release_2_0`` and
       ``make grade-handoff-same``, which finds its LEF and pin list equal to
       1.1's and fails on a pin list with one pin moved (runs r26 to r28)

Release 2.1, the APB clock mux fed from the trunk
-------------------------------------------------

The plan for release 2.1 (a metal-only ECO on release 2.0's routed database
that moves the APB clock mux's ``clk_core`` pin from the root net to the
trunk net) was reviewed before any work on it, and these faults were found.
Each row is closed by the run that it names (runs r29 and r30).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Once the mux pin moves, the root net and the trunk net no longer match
       their wiring, so incremental routing takes both up again in full;
       release 1.1's ECO router moved about 27 nets, the trunk among them,
       and r27's rewired ``clk_core`` and both trunk nets. New wiring on the
       trunk moves every sink by an unmeasured amount while ``func`` hold at
       FF stands at +1.6 ps.
     - serious
     - No router runs. ``grade/mux_eco/eco_wire.py`` edits the wires
       directly: the root net's landing on the pin moves to the trunk net
       whole, and one segment with its vias is drawn on free tracks from the
       landing to the trunk's nearest shape, every other net's shapes being
       obstacles; the trunk net's existing paths are not rewritten.
     - sign-off ``frozen`` with ``base_layers`` (0 changes) and the goal
       ``nets_rerouted`` at most 2 (2); ``routing`` (0 rule violations),
       DRC and LVS pass; ``grade/tests/clock_wires.py --mux-tap`` names the
       one expected difference and fails on a copy with one more clock wire
       moved (run r29)
   * - S2
     - Removing the root net's stub speeds each top branch by the resistance
       that it shares with the stub times the stub's load, about 2 ps
       between near and far branches (estimate), against +1.6 ps of ``func``
       hold at FF.
     - serious
     - Both forms were timed in memory at SS and FF before anything was
       drawn, and both were drawn and extracted. Removing the 7.9 fF stub
       left ``func`` skew at 64.0/54.8/49.8 ps and gave hold in both modes
       (``func`` FF +1.80 against +1.52 ps with the stub kept, ``shift`` FF
       +4.1 against +0.6 ps from the mux's pins), so the stub is removed.
     - the in-memory table (``make grade-mux-measure``) and the extracted
       forms in run r29; sign-off ``func`` hold at FF +1.8 ps, setup at SS
       +13.1 ps
   * - S3
     - After the move the launch and capture clocks part at the trunk, so
       the root buffer is no longer common and its 5% late derate stays in;
       a screen by earlier arrival undercounts, and a scan reorder cannot
       mend the functional D pins that the APB registers feed.
     - serious
     - The reconnected netlist was timed in memory in ``shift`` at SS and FF
       with pessimism removal, endpoints listed by kind
       (``grade/mux_eco/hold_kinds.py``). No endpoint went under 0; no scan
       hop leaves the 84 pins for another register, and the worst
       functional D pin (the request synchronizer's first stage) keeps
       +4.1 ps at FF, so neither a reorder nor cells were needed. No timing
       exception was added.
     - the in-memory and extracted tables of run r29; sign-off ``shift``
       hold at SS, TT and FF +9.6, +9.0 and +0.7 ps
   * - S4
     - A reorder of one chain would leave integration with release 2.0's
       scan DEF, and the clock arrivals move the Liberty views, so
       integration needs more than GDS, netlist and SPEF.
     - serious
     - Every view of 2.1 is rebuilt by ``make grade-mux-handoff`` and
       committed in ``handoff/release_2_1`` under ``[[rebuilt]]``;
       ``make grade-mux-same`` shows which equal 2.0's, and
       doc/integration.rst (Release 2.1) says what changed: the Liberty views
       at SS and FF, the GDS, netlist and SPEF; not the scan order.
     - sign-off ``rebuilt``; ``make grade-mux-same`` and its fault case; the
       scan shift simulation on 2.1's netlist and scan order (runs r29, r30)

Release 3.0, the compact tile
-----------------------------

The plan for release 3.0 (release 1.1's function at 889 ps in a tile of at
most 18,750 um2) was reviewed before the floorplan was drawn, and these
faults were found. Each row names the runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With 1.08 um halos the macros cover 8,749 um2, so 5,660 um2 of cells
       start at 60.6% of the free area and end near 65% routed, not 55% and
       60%; 1.0's ``PLACE_DENSITY`` of 0.60 is below that and global
       placement refuses it, and 1.x's floorplan check holds 50.5% to 53.5%.
     - serious
     - The plan states densities with the halos; the compact tile places at
       0.70 and its floorplan check reads a window of 68% to 72% from
       ``compact/config.mk``.
     - placements of runs r31, r33 and r34 at 69.7% starting utilization;
       ``make compact-check-floorplan`` and its fault case, which fails on
       the damaged copy and on 1.x's window
   * - C2
     - The macros keep their own grid, so the cells' current per um2 of free
       area rises by 1.67, and the hot spot follows cell density: about
       2.37% on VDD and 2.28% on VSS with 1.x's grid, over 2%.
     - serious
     - M8 and M9 every 5.4 um first; the estimate at placement then still
       read 1.503% on VSS (run r31), so the standard-cell M5 straps come
       every 2.7 um and the M7 straps every 5.4 um.
     - ``make compact-ir-estimate`` at placement (r31, r33: 0.660% on VDD and
       0.649% on VSS); sign-off's ``ir`` on the routed tile, 0.83% on VDD and
       0.80% on VSS (r34)
   * - C3
     - ``PAIR_DELAY`` 5 makes the latency 138 and adds a crossbar stage, so
       the locked bench, ``equiv`` and ``rtl`` against 1.1's sources fail.
     - serious
     - D stays 4; no pair in the compact core lies farther apart than its
       196 um diagonal.
     - the bank-pair probe and ``make known-risks`` on the compact tile: D =
       4 for all 64 pairs, the farthest 198.1 um apart with +329.2 ps or more
       in every stage at SS; the bench's 137 cycles in sign-off (r34)
   * - C4
     - r14's worst ``func`` path runs from an output bank's read register
       88 um to its gain lane, then come the lane coefficients; at 1.67
       times the cell density the gain lanes fail first, and the plan's
       watch list started elsewhere.
     - serious
     - Gain stage 1 and its coefficients head the watch list; each output
       pair's channel opens toward the gain area, and release 2.0's
       placement step (``grade/place_levers.tcl``) is taken.
     - the triage by class at placement (r31 +72.8 ps, r33 +25.5 ps, gain
       stage 1 worst both times), at global route (+0.9 ps) and on the routed
       layout (-10.4 ps, one endpoint of gain stage 1, mended by the ECO
       stage); sign-off +8.8 ps (r34)
