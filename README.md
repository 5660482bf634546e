# Brazos-SWM

Brazos-SWM is the sub-channel time-space-time switch matrix of a transparent
satellite payload processor. It switches the 64 slots of 8 input sample streams
onto 8 output streams through an input time stage (8 two-page 64x64 banks), an
8x8 crossbar and an output time stage (8 more banks), and applies a complex
gain to every output slot. A two-page map in four single-port macros, loaded
over APB, sets the switching and the gains. The block is one flat level on
ASAP7 with COEF_WIDTH = 9, in two speed grades: releases 1.0 and 1.1 at
1.125 GHz (889 ps) and releases 2.0 and 2.1 at 1.2 GHz (833 ps). Release 3.0
is release 1.1 at 1.125 GHz in a compact tile of 18,696 um2, three quarters
of 1.x's. Releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 3.0.1 are those five with
the core-reset change, made by ECO on each routed layout, and releases 1.0.2,
1.1.2, 2.0.2, 2.1.2 and 3.0.2 are those with the reset-view change, made by
ECO on each x.y.1 layout. A chip takes an x.y.2 release.

![Routed layout of release 1.0, run r14](runs/r14_routed.png)

## Releases 1.0.2, 1.1.2, 2.0.2, 2.1.2 and 3.0.2, the reset-view change

In the x.y.1 releases the core waits for the APB side's view of its reset,
which is `STATUS` bit 0. A second short `rst_core_n` pulse that falls in the
pclk cycle before that view of the first pulse ends leaves it low for one
pclk cycle, at the fourth pclk edge after the first rise. The core is out of
its second reset while the first view is still in its synchronizer, takes it
for its own, and serves a transfer that starts at the fifth edge, which then
ends with `apb_pslverr`. Now the view is `STATUS` bit 0 while the first plain
flop of the APB side's synchronizer still shows the reset, so it ends one
pclk edge earlier and has left `clk_core`'s synchronizer before a second
short reset is over. Both flops can change at one pclk edge, where their AND
can glitch, so the core takes the view only when it is high at two `clk_core`
edges in a row (doc/interface.rst, Core reset alone; doc/plan.rst, Releases
1.0.2 to 3.0.2). The change is 4 cells and 1 flop (`eco/reset/view_patch.v`),
added by `eco/reset/view_eco.tcl` to each x.y.1 release's final database,
routing only the nets whose pins changed. Release 2.1.2 is release 2.1's
wiring change made on 2.0.2, because on 2.1.1's database the router again
could not route the hand-drawn trunk segment (DRT-0255 on
`clock_trunk_1_net`).

The RTL and the bench's `reset_twice` cases (in the run `reset_in_command`)
are the patches `eco/reset/view_1_0.patch` and `eco/reset/view_1_1.patch`,
applied to the core-reset copies by `make view-sources`. The 112 cases drive
a first core reset of 3 or 15 cycles, then a second of 3, 4, 5 or 8 cycles
and 1 ps falling 6.8 to 9.8 ns before the fourth pclk edge after the first
rise, with a CMD SWAP or a SLOT write that starts at the fifth. They pass on
all three changed copies at 889 and 833 ps (`make view-bench`) and fail on
the copies with the x.y.1 RTL (`make view-bench-fault`), where 87 to 96 of
the 112 fail. Zero-delay simulation of the block never glitches the view, so
sign-off's mutant `reset_view_last stuck at 1` survives the bench (run r37);
`tests/reset_view/view_glitch_tb.sv` drives `swm_apb` alone with a 100 ps
glitch on the view around a `clk_core` edge, passes on the three copies and
fails on that mutant (`make view-glitch`, `make view-glitch-fault`).

Each release has its own sign-off configuration in `signoff/view/`, with its
release's locked limits and `[frozen]` ports, pins, pin order, outline and
placement against its x.y.1 release's final database. `signoff run
signoff/view/release_X.toml --release` ends SIGNOFF PASS with 31 checks for
all five, after a run with `--record` for each (run r37, on the x.y.1
databases of run r36). The project's scripts pass on all five final
databases, with release 2.0's listed clock-tree miss on 2.0.2 as on 2.0.
`make view-release`, the last step of `make signoff`, then rebuilt all five
in 58m28s with status 0, the final netlists equal to the first run's byte
for byte and the views to the committed ones.

![Release 1.0.2: the 4 new cells and the flop with the changed synchronizer flops and flag (red) and the 12 rerouted nets (orange) (run r37)](runs/r37_view_eco_area_1_0_2.png)

| figure | 1.0.2 | 1.1.2 | 2.0.2 | 2.1.2 | 3.0.2 |
|---|---|---|---|---|---|
| built on | 1.0.1 | 1.1.1 | 2.0.1 | 2.0.2, with 2.1's wiring change and the AND gate in RVT | 3.0.1 |
| cells added, moved, removed, resized | 5, 0, 0, 0 | 5, 0, 0, 0 | 5, 0, 0, 0 | 5, 0, 0, 0 | 5, 0, 0, 0 |
| nets rerouted (limit 40) | 22 | 20 | 17 | 17 | 21 |
| setup at SS, `func` | +22.8 ps | +22.8 ps | +13.0 ps | +13.1 ps | +8.8 ps |
| hold at FF, `func` and `shift` | +1.3, +1.3 ps | +1.3, +1.3 ps | +1.7, +1.9 ps | +1.8, +0.5 ps | +2.1, +0.1 ps |
| scan chains | chain 0 290 to 291 flops | chain 0 290 to 291 | chain 0 291 to 292 | chain 0 291 to 292 | chain 2 288 to 289 |
| power at TT (estimate), IR drop | 96.53 mW, 1.42% | 96.55 mW, 1.42% | 103.38 mW, 1.48% | 103.38 mW, 1.48% | 98.26 mW, 0.83% |
| sign-off with `--release` | PASS, 31 checks | PASS, 31 | PASS, 31 | PASS, 31 | PASS, 31 |

The LEF, pin list and SDCs equal the x.y.1 releases' byte for byte, one scan
chain is one flop longer, and the Liberty views move by at most 1.74 ps
(doc/integration.rst). The views are in `handoff/release_1_0_2`,
`handoff/release_1_1_2`, `handoff/release_2_0_2`, `handoff/release_2_1_2` and
`handoff/release_3_0_2`. Power, IR drop and macro timing rest on the
typical-only SRAM views and are estimates.

## Releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 3.0.1, the core-reset change

Each handed-over release has a successor with one logic change in the core
side of the APB block. Before it, a `rst_core_n` pulse of the minimum 3
cycles was over in the core about 7 ns after the fall, while the APB side
acted on it only from the third pclk edge. A core transfer that started at
the first or second pclk edge after the fall was served by the core and then
ended with `apb_pslverr`, so a SWAP or a WRITE acted although the host was
told that it had failed. Now the APB side's view of the core reset goes back
into `clk_core` through a two-flop synchronizer, and after its reset the core
serves no request until it has seen that view and then the request low
(doc/interface.rst, Core reset alone; doc/plan.rst, Releases 1.0.1 to 3.0.1).
The change is 7 cells and 3 flops (`eco/reset/reset_patch.v`), added by
`eco/reset/reset_eco.tcl` to each release's final database, which routes only
the nets whose pins changed. Release 2.1.1 is release 2.1's wiring change
made on 2.0.1, because on 2.1's database the router could not route 2.1's
hand-drawn trunk segment again. The RTL and the bench's `reset_window` cases
(in the run `reset_in_command`) are the patches `eco/reset/reset_1_0.patch`
and `eco/reset/reset_1_1.patch`, applied to copies by `make reset-sources`;
rtl/, tb/ and the other releases' sources are unchanged. The cases fail on
1.0's and 1.1's copies without the change and pass with it at 889 and
833 ps (`make reset-bench`, `make reset-bench-fault`). A second short pulse
that falls just before the APB side's view of the first ends can still let a
transfer through in these releases, which the x.y.2 releases mend.

Each release has its own sign-off configuration in `signoff/reset/`, with
its release's locked limits and `[frozen]` ports, pins, pin order, outline
and placement against its release's final database. `signoff run
signoff/reset/release_X.toml --release` ends SIGNOFF PASS with 31 checks for
all five, after a run with `--record` for each (run r36, on release layouts
rebuilt from a clean clone of 3637b8a). The project's scripts pass on all
five final databases, with release 2.0's listed clock-tree miss on 2.0.1 as
on 2.0. `make reset-release`, the last step of `make signoff`, then rebuilt
all five from the same release layouts in 60m37s with status 0, the final
netlists equal to the first run's byte for byte and the views to the
committed ones. No `make signoff` has run in one piece with these releases
in it.

![Release 3.0.1: the 7 new cells and 3 flops (red), the 21 rerouted nets (orange) and two SRAM macros (grey) (run r36)](runs/r36_reset_eco_area_3_0_1.png)

| figure | 1.0.1 | 1.1.1 | 2.0.1 | 2.1.1 | 3.0.1 |
|---|---|---|---|---|---|
| built on | 1.0 | 1.1 | 2.0 | 2.0.1, with 2.1's wiring change | 3.0 |
| cells added, moved, removed, resized | 10, 0, 0, 0 | 10, 0, 0, 0 | 10, 0, 0, 0 | 10, 0, 0, 0 | 10, 0, 0, 0 |
| nets rerouted (limit 80) | 32 | 34 | 24 | 24 | 48 |
| setup at SS, `func` | +22.8 ps | +22.8 ps | +13.0 ps | +13.1 ps | +8.8 ps |
| hold at FF, `func` and `shift` | +1.3, +1.3 ps | +1.3, +1.3 ps | +1.3, +1.8 ps | +1.7, +0.4 ps | +2.1, +1.5 ps |
| scan chains | chain 0 287 to 290 flops | chain 0 287 to 290 | chain 0 288 to 291 | chain 0 288 to 291 | chain 1 288 to 291 |
| power at TT (estimate), IR drop | 96.53 mW, 1.42% | 96.55 mW, 1.42% | 103.38 mW, 1.48% | 103.38 mW, 1.48% | 98.25 mW, 0.83% |
| sign-off with `--release` | PASS, 31 checks | PASS, 31 | PASS, 31 | PASS, 31 | PASS, 31 |

Every other figure is its release's: LEF and pin list are equal byte for
byte, and the Liberty views move by at most 22.4 ps on `rst_core_n`'s arcs,
which now feed the new logic, and by at most 8.6 ps on any other
(doc/integration.rst). The views are in `handoff/release_1_0_1`,
`handoff/release_1_1_1`, `handoff/release_2_0_1`, `handoff/release_2_1_1` and
`handoff/release_3_0_1`. Power, IR drop and macro timing rest on the
typical-only SRAM views and are estimates.

## Release 3.0, the compact tile

Release 3.0 (level `brazos_swm_compact`) is release 1.1's function, ports,
edges, pin order and 137-cycle latency at 889 ps, placed and routed afresh in
a die of 161.784 x 115.560 um (18,696 um2, against 18,750 allowed and 1.x's
25,000). It is built from release 1.1's patched copy with no RTL change and
1.x's constraints of both modes; its synthesized netlist equals 1.1's. The
floorplan was drawn again from the data flow (doc/plan.rst, Release 3.0):
the bank pairs in a north and a south row, each row 4.3 um off its core edge
with a routing corridor, the map pages between the rows, and the gain lanes
east of them. Its flow is release 1.0's with the compact tile's outline,
floorplan, denser grid, a placement density of 0.70, release 2.0's placement
step, a resistance-aware global route, and an ECO stage on the routed
database that routes only the nets it touched (`make compact-eco`: hold in
each mode, the clock trunk's rule, then slew and hold). `signoff run
signoff/brazos_swm_compact.toml` ends SIGNOFF PASS with 30 checks, among
them `frozen` with ports and pin order unchanged against release 1.1's final
database, `equiv` and `rtl` on 1.1's sources, the bench at 889 ps, DRC, LVS
and IR drop (run r34). `make signoff` in a clean clone of 3526e23 rebuilt all
five releases. It signed every one off, 2.0, 2.1 and 3.0 with `--release`
(3.0: SIGNOFF PASS with 31 checks, the record row among them). The 3.0
figures were r34's to the last digit, and all 35 committed views equalled the
rebuilt ones. It exited with status 2 after 2h59m, because the four-state
reset runs on three netlists side by side wrote one simulation image. With a
folder for each netlist (commit 3895d2a), that last step passed on the same
build in 12m40s (run r35). CI passed in 20m45s, alone on the machine (run
r35).

![Routed layout of release 3.0, the compact tile: bank pairs in the north and south rows, the map pages between them, the gain lanes east (run r34)](runs/r34_compact_routed.png)

The figures come from run r34, whose layout and ECO stage were built at commit
54dc18d. Run r35 rebuilt them from a clean clone of 3526e23 and gave the same
sign-off figures and the same clock-tree check.

| target | specification | measured on release 3.0 | from |
|---|---|---|---|
| die area and starting utilization | at most 18,750 um2, 1.4:1 | 18,696 um2 (161.784 x 115.560 um), 69.7% of the 18,101 um2 core at the start, 72.1% placed | r34, sign-off `goals`; floorplan check |
| setup at SS, TT and FF with 5% OCV, `func` | 889 ps | +8.8, +204.2 and +268.5 ps | r34, sign-off |
| setup at SS, TT and FF, `shift` | 5 ns | +1,727.8, +1,930.5 and +2,041.1 ps | r34, sign-off |
| hold at SS, TT and FF | met | `func` +2.9, +3.8 and +1.6 ps; `shift` +2.8, +3.6 and +1.6 ps | r34, sign-off |
| clock insertion and skew in `func` and `shift`, SRAM pins included | 350 ps, 80 ps | 317.8 and 59.7 ps at SS, 247.2 and 49.7 at TT, 206.7 and 44.6 at FF, in both modes | r34, `make clock-tree` |
| port-register skew | 5% of the period, 44.45 ps | 33.7 ps | r34, sign-off `clocks` |
| static IR drop per rail | at most 2%; designed to hold 1.x's 1.42% VDD and 1.37% VSS | 0.83% on VDD, 0.80% on VSS (estimate before routing: 0.66% and 0.65%) | r34, sign-off; r33, `make compact-ir-estimate` |
| power on the sustained workload at TT | none | 98.25 mW, 60.32 mW of it in the macros (estimate) | r34, sign-off |
| SLVT share of cells | at most 32% | 22.2% (10,373 of 46,756) | r34, `tests/layout/cell_mix.py` |
| size | about 50,000 placed cells | 47,277, taps and fill excluded | r34, sign-off |
| scan chains | 16, within 10% | 16 of 288 to 289 flops | r34, floorplan check; scan shift through all 16 |
| input-stage read to output-stage write, every bank pair | at most 5 cycles | D = 4 for all 64 pairs; the farthest pair (input bank 0 to output bank 7) is 198.1 um apart and keeps +329.2 ps or more of setup in every stage at SS | r34, bank-pair probe and `make known-risks` |
| port-to-port latency, throughput | 137 cycles; 8 samples a cycle | 137 in every run; 8.000 | r34, sign-off bench at 889 ps |
| ports, edges and pin order | release 1.1's | equal (`frozen` ports and pin order; `make compact-pins-same`) | r34 |
| DRC and LVS | clean | pass | r34, sign-off |

Power, IR drop and the timing of macro paths rest on the typical-only SRAM
views and are estimates. The views are in `handoff/release_3_0`; everything
but the two SDCs is new (doc/integration.rst, Release 3.0). Three floorplans
were tried at global route (runs r31 to r33); the third closed:

| floorplan | run | overflow at global route | clock skew at SS on the global routes |
|---|---|---|---|
| bank rows at the core edges, map band with 5.3 um gaps, 1.x's grid, clock nets on M5 and M6 | r31 | 230 (M5 183, M6 47) | not timed |
| the same with the gaps blocked over the pages, a denser grid and clock nets on M5 to M7 | r32 | 0 | 224.3 ps |
| bank rows 4.3 um off the edges, with corridors; resistance-aware route with 0.10 of M6 | r33, r34 | 0 | 57.6 ps |


## Release 2.1, the APB clock mux fed from the trunk

Release 2.1 is release 2.0's layout with one change of wiring, made by a
scripted metal-only ECO on 2.0's final database (`make grade-mux`,
`grade/mux_eco/eco_wire.py`): the APB clock mux's `clk_core` input leaves the
clock tree's root net and joins the trunk net above the root buffer. It
closes the one target that 2.0 leaves open, the `clk_core` skew in `shift` at
SS, from 98.6 ps to 64.0 ps. No router runs and no cell changes: the root
net's landing on the mux pin moves to the trunk net whole, the rest of its
stub to the pin is removed, and one segment (M4 2.6 um, M5 17.9 um, M6
37.4 um, three vias) is drawn on free tracks to the trunk's corner next to
the trunk buffer. The tap and the stub's removal were chosen by timing both
trunk ends and both stub forms in memory before anything was drawn (`make
grade-mux-measure`; doc/plan.rst, Release 2.1). `signoff run
signoff/mux/brazos_swm_1g2.toml --release` ends SIGNOFF PASS with 31 checks,
among them `frozen` with ports, pins, pin order, outline and base layers
unchanged against 2.0's final database, goals of 0 cells added, removed,
moved and resized and 2 rerouted nets, `routing`, DRC and LVS (run r29, at
commit 72dd855, on release 2.0 rebuilt with its final netlist equal to r26's).
`make signoff` in a clean clone of 72dd855 rebuilt releases 1.0, 1.1, 2.0 and
2.1 in 101.9 minutes, signed all four off (SIGNOFF PASS; 2.0 and 2.1 with
`--release`), found all 28 committed views equal to the rebuilt ones and 2.1's
final netlist equal to r29's, printed 2.0's listed clock-tree miss, and exited
with status 0 (run r30). CI passed in 12m41s beside that run (not timed
alone).
The project's scripts pass on it, the clock-tree check at SS, TT and FF in
both modes among them, and `grade/tests/clock_wires.py --mux-tap` finds only
the two clock nets changed, by the landing, the stub and the segment, and
fails on a copy with one more clock wire moved.

![The changed area of release 2.1: the trunk net (orange) with the new segment from the mux (red, bottom right) across the page-0 map macro on M6 and up to the trunk's corner on M5; the root net in green (run r29)](runs/r29_mux_eco_area.png)

| target | specification | release 2.0 | release 2.1 | from |
|---|---|---|---|---|
| clock insertion and skew in `shift`, SRAM pins included | 350 ps, 80 ps | 346.5 and **98.6** ps at SS, 253.5 and 64.8 at TT, 205.0 and 49.8 at FF | 313.9 and 64.0 ps at SS, 245.4 and 54.8 at TT, 206.8 and 54.8 at FF | r26, r29; `make clock-tree` |
| clock insertion and skew in `func` | 350 ps, 80 ps | 311.9 and 64.0 ps at SS, 243.5 and 54.8 at TT, 205.0 and 49.8 at FF | 313.9 and 64.0 ps at SS, 245.4 and 54.8 at TT, 206.8 and 49.8 at FF | r26, r29; `make clock-tree` |
| setup at SS with 5% OCV | 833 ps | +13.0 ps `func`, +1,702 ps `shift`; +196.2 ps `func` at FF | +13.1 ps `func`, +1,701 ps `shift`; +195.4 ps `func` at FF | r26, r29; sign-off |
| hold at SS, TT and FF | met | `func` +8.2, +8.3, +1.6 ps; `shift` +9.9, +8.1, +1.9 ps | `func` +10.6, +9.0, +1.8 ps; `shift` +9.6, +9.0, +0.7 ps | r26, r29; sign-off |
| port-register skew | 41.65 ps in `func` | 22.3 ps | 22.8 ps | r26, r29; sign-off `clocks` |
| ECO | metal only | none | cells added, removed, moved, resized 0; 2 nets rewired (`clock_root_net`, `clock_trunk_1_net`) | r29; sign-off `frozen` and `goals` |
| static IR drop, power | 2% per rail | 1.48% VDD, 1.39% VSS; 103.37 mW (64.29 mW macros, estimate) | the same | r26, r29; sign-off |
| SLVT share, cells, scan chains | 32%; about 50,000; 16 within 10% | 24.0%; 47,299; 288 to 289 | the same (the scan DEF equals 2.0's) | r26, r29 |

The thinnest figure is hold in `shift` at FF, +0.7 ps on a scan input's path
to its first flop: the trunk's added load moves every sink about 2 ps later
at FF (run r29). Power, IR drop and macro timing rest on the typical-only SRAM
views and are estimates. The views are in `handoff/release_2_1`; the LEF, pin
list, both SDCs and the scan DEF equal 2.0's, and the Liberty views at SS and
FF change by at most 2.4 ps an arc (`make grade-mux-same`, doc/integration.rst).

## Release 2.0, the 1.2 GHz grade

Release 2.0 (level `brazos_swm_1g2`) is release 1.1's function, ports, pins,
outline and 137-cycle latency, placed and routed afresh and closed at an
833 ps `clk_core`. Its layout is that of run r26: `signoff run signoff/brazos_swm_1g2.toml
--release` ends SIGNOFF PASS with 31 checks, among them `frozen` against
1.1's final database, the whole bench at 833 ps, `gatesim`, `equiv`, `rtl`,
DRC and LVS, with setup +13.0 ps at SS and hold +1.6 ps at FF, and no ECO.
The project's scripts pass on it but one: the clock-tree check in `shift` at
SS (98.6 ps of skew against 80), which stays open on 2.0's layout and is
closed by release 2.1 (Open items). `make signoff` in a clean clone of 2b9e0fb
rebuilt releases 1.0, 1.1 and 2.0 in 85.9 minutes and signed all three off
(SIGNOFF PASS; 2.0 with `--release`), with 2.0's final netlist equal to r26's
and all 21 committed views equal to the rebuilt ones; it then exited with
status 2 at its last step, that clock-tree check (run r28). Since release
2.1, `make signoff` reports that miss and goes on (run r30). CI, which now also
runs the grade's flow through placement with `--early` and its checks,
passed in 12m30s beside that run (not timed alone).

![Routed layout of release 2.0, run r28](runs/r28_grade_routed.png)

The grade is built from a copy: `make grade-sources` applies
`grade/grade.patch` to release 1.1's patched copy in `build/grade/src`. Its
flow (`grade/config.mk`) is release 1.0's with the grade's SDCs of both modes
and two steps of its own: the select-last form of the swap state, page
pointers and `SWAPS` count in the RTL (design review G3, proved equal to 1.1's
map by `make grade-map-equiv`), and the registers that feed one gain lane
moved beside it and port 0's frame flops moved toward its pins after global
placement (`grade/place_levers.tcl`). Its clock tree is release 1.0's, and
r26 needed no ECO: sign-off and the views read the flow's own final database
(`grade/config.mk`, and `grade-handoff` and `GRADE_SIGNOFF` in the Makefile).
Two steps tried in run r27 stay outside the release path: the APB clock mux
fed from the trunk in the tree step (`grade/clock_tree.tcl`, selected only
with `GRADE_CLOCK_TREE=1`) and a scripted ECO stage on the routed database
(`make grade-eco`, `grade/eco_repair.tcl`). The views are in
`handoff/release_2_0`; their LEF and pin list equal 1.1's (`make
grade-handoff-same`).

Grade RTL freeze: the grade's RTL is frozen at commit 36faba7, the
`grade/grade.patch` of runs r26 and r27. A later change needs a reason from a
report, a review row or a failing run.

| target | specification | measured on release 2.0 | from |
|---|---|---|---|
| clock, setup at SS with 5% OCV | 833 ps | +13.0 ps in `func` (gain stage 1 of lane 1); +196.2 ps at FF; +1,702 ps in `shift` at SS | r26 (grade RTL 36faba7), rebuilt at 2b9e0fb in r28; sign-off |
| hold at SS, TT and FF | met | `func` +8.2, +8.3, +1.6 ps; `shift` +9.9, +8.1, +1.9 ps | r26, sign-off |
| clock insertion and skew, SRAM pins included, both modes | 350 ps, 80 ps | `func` 311.9 and 64.0 ps at SS, 243.5 and 54.8 at TT, 205.0 and 49.8 at FF; `shift` 346.5 and **98.6 ps** at SS (open on 2.0, closed in 2.1), 253.5 and 64.8 at TT, 205.0 and 49.8 at FF | r26, `make clock-tree` |
| port-register skew | 5% of the period, 41.65 ps | 22.3 ps (`func`, SS) | r26, sign-off `clocks` |
| SLVT share of cells | at most 32% | 24.0% (11,208 cells) | r26, `tests/layout/cell_mix.py` |
| static IR drop per rail | at most 2% | 1.48% on VDD, 1.39% on VSS, at 103.37 mW with 64.29 mW of macros (estimate) | r26, sign-off |
| input-stage read to output-stage write, every bank pair | at most 5 cycles | 4 for all 64 pairs; the farthest pair, 207.4 um apart, keeps +359 ps or more of setup in every stage | r26, bank-pair probe and `make known-risks` |
| port-to-port latency | 137 cycles | 137 in every run and sample | sign-off bench at 833 ps |
| throughput | 8 samples per cycle | 8.000 | bench `workload` |
| die area and outline | 1.1's, at most 25,000 um2 | 25,000 um2 (186.678 x 133.920 um); ports, pins, pin order and outline equal 1.1's | r26, sign-off `goals` and `frozen` |
| scan chains | 16, within 10% | 16 of 288 to 289 flops | r26, floorplan check and scan DEF |
| size | about 50,000 placed cells | 47,299, taps and fill excluded | r26, sign-off |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 29 of 30 and 20 of 20 | r26, sign-off |
| DRC and LVS | clean | pass | r26, sign-off |

Power, IR drop and the timing of macro paths rest on the typical-only SRAM
views and are estimates.

Setup in `func` at SS by class (the project's triage at 833 ps, worst slack
in ps), from release 1.1's layout at 833 ps to the grade's placement and
sign-off:

| class | 1.1's layout at 833 ps (r21) | r24 placement, 1.1's RTL | r26 placement, levers | r26 routed |
|---|---|---|---|---|
| gain stage 1 | -33.2 | -68.0 | -3.9 | +13.0 |
| port 0's frame logic | +8.0 | -33.1 | +34.6 | +68.7 |
| bank writes (estimate) | +25.8 | +29.2 | +26.5 | +25.1 |
| gain stage 2 and output register | +84.6 | +125.1 | +68.0 | +77.3 |
| input capture | +134.2 | +254.2 | +256.7 | +67.2 |
| map distribution | +134.5 | +188.3 | +172.9 | +117.4 |
| crossbar stages | +112.7 | +179.2 | +281.6 | +196.6 |
| swap state and count | +241.1 | +265.8 | +220.0 | +247.7 |
| macro reads (estimate) | +329.3 | +308.1 | +311.7 | +285.5 |
| all endpoints | -33.2 (7 under 0) | -68.0 (18) | -3.9 (2) | +13.0 (0) |

Placement is timed with ideal clocks and placement parasitics, the routed
layout with propagated clocks and its extraction. Hold at FF on the routed
layout: +2.0 ps in the triage, +1.6 ps in sign-off.

### The bench at 833 ps and release 1.1 at 833 ps

The testbench now runs at the grade's clock, so that it can be locked
(run r22). At 833 ps a pclk period is 12 core periods and 4 ps, so the core
edges that can serve a read keep their slot modulo 4 for about 208 pclk
cycles. The `swaps` run searched 400 pclk cycles for a read at the landing
edge of a swap and found none on a correct design. When the present frame
phase gives no read in reach, the search now moves the phase with a frame
start at a chosen slot while no swap is pending. Every check of the run is
kept, and its schedule at 889 ps is unchanged. The change is in the bench part
of `eco/swaps.patch`, whose RTL and model parts are as they were. `tb/`
changed only in its runner, which now takes a source folder and a period, and
`eco/release_1_0.sha256` was renewed for it. At commit 74bd171 the bench,
coverage (100% of lines and branches), mutants (29 of 30 and 20 of 20) and
gate simulation pass at 833 ps under the grade's configuration and at 889 ps
under release 1.1's, and `make eco-mutants` kills 17 of 17 at both periods.
The bench's figures at 889 ps did not move, so `runs/signoff.csv` is
unchanged.

Release 1.1's layout, timed at 833 ps with everything else as signed off,
misses by 33.2 ps on 7 endpoints, all in gain stage 1 of lane 5, with 129.3
ps in total (run r21). Sign-off's own extraction gives the same figures. The
worst paths run from output bank 5's read registers, 88 um from their gain
lane, into the upper partial products. The 21.6 ps lost between r10
(+44.4 ps) and r14 (+22.8 ps) on the same RTL and placement came from the
routing of the clock root net, which in r10 clocked gain lane 5 late. An
exact rebuild of r10 from its commit showed it.

| class, `func` setup at SS | worst at 889 ps | worst at 833 ps | endpoints under 0 at 833 ps |
|---|---|---|---|
| gain stage 1 | +22.8 ps | -33.2 ps | 7 |
| port 0's frame logic | +64.0 ps | +8.0 ps | 0 |
| output bank writes (estimate) | +81.8 ps | +25.8 ps | 0 |
| gain stage 2 and output register | +140.6 ps | +84.6 ps | 0 |
| crossbar stages | +168.7 ps | +112.7 ps | 0 |
| map distribution | +190.5 ps | +134.5 ps | 0 |
| swap state and count | +297.1 ps | +241.1 ps | 0 |
| macro reads (estimate) | +385.3 ps | +329.3 ps | 0 |

Hold at FF stays +1.26 ps, and the port-register skew at SS is 18.6 ps
against the 41.65 ps that 5% of 833 ps allows. The project's checks that read
`rtl/` or the 889 ps SDC take the source folder, SDC and period as arguments,
with 1.0's as defaults: the bank-pair probe and the reset-X run
(`make grade-dprobe`, `make grade-reset-x`), the timing triage and known-risk
scripts (`TRIAGE_SDC_FUNC`, `TRIAGE_PERIOD`, `RISK_SDC`), and the bench runner
(`tb/run_local.sh --src DIR --period NS`, `make grade-bench`).

After these changes `make signoff` in a clean clone of 069bae6 rebuilt
releases 1.0 and 1.1 and ended SIGNOFF PASS on both (run r23). CI now runs its
independent checks side by side (`make ci` with `CI_JOBS` = 6, the 17 SWAPS
mutant builds four at a time, the flow itself one job at a time). It passed
in 9m51s alone in a clean clone of 069bae6, and the run when that commit
landed took 19.4 minutes in CI itself, against 22.5 minutes before (runs r20 and r23).

## Release 1.1

Release 1.1 is commit 3ca528b. It adds one register, `SWAPS` at 0x020, which
counts the map swaps completed since core reset (doc/interface.rst, Swap
count), as an ECO on release 1.0's routed layout, with no new placement or
routing of the rest. At that commit the ECO's sign-off
(`signoff/eco/brazos_swm.toml`) ends SIGNOFF PASS with 30 checks, among them
`frozen` against 1.0's database and `equiv` against the resynthesized patched
RTL, and `--release` passes too (run r19). `make signoff` in a clean clone
with an empty HOME rebuilt release 1.0, signed it off, applied the ECO and
signed that off, both SIGNOFF PASS, with both final netlists equal to the
project's byte for byte (run r20, 77.5 minutes). It did so again at commit
069bae6 on another machine, in 67.2 minutes, where the 14 committed hand-off
views of 1.0 and 1.1 equal the rebuilt ones byte for byte (run r23), and at
2b9e0fb beside release 2.0 (run r28, SIGNOFF PASS with 31 checks).

The ECO added 128 cells (120 of logic and 8 count flops) and moved, removed or
resized none. Sign-off counts 215 rerouted nets of 48,608: the 128 new ones,
the 60 that the ECO routed again, and 27 neighbours that the router moved.
Timing is 1.0's at its worst corners (setup +22.8 ps at SS, hold +1.26 ps at
FF, both modes), and no port, pin or view shape changed. Port 0's frame logic
lost 34.8 ps of its setup slack to the ECO, which put 9 more loads on the
port's buffer net, and keeps +64.0 ps at SS (run r21). rtl/, tb/,
constraints/ and flow/ are as they were at 1.0 (`make eco-release-check`),
and the change is the patch `eco/swaps.patch` with the ECO's own scripts in
`eco/`. doc/integration.rst says what changed for chip integration.

| figure | release 1.0 (r14) | release 1.1 (r19) |
|---|---|---|
| setup, `func`, SS / TT / FF | +22.8 / +214.3 / +282.0 ps | +22.8 / +192.0 / +262.4 ps |
| hold, `func`, SS / TT / FF | +12.4 / +9.8 / +1.26 ps | +11.0 / +9.7 / +1.26 ps |
| setup and hold, `shift`, SS / FF | +1,836 / +1.26 ps | +1,806 / +1.26 ps |
| clock insertion and skew at SS | 305.0, 49.5 ps | 305.5, 49.5 ps |
| power, IR drop | 96.52 mW, 1.42% | 96.55 mW, 1.42% |
| scan chains | 287 to 288 flops | 287 to 296 flops |
| cells added, moved, removed, resized | | 128, 0, 0, 0 |
| nets rerouted | | 215 (target 250) |

## Release 1.0

Release 1.0 is commit fa3c6d7, the layout of run r14. At that commit the whole
`signoff run` ends SIGNOFF PASS and `signoff run --release` passes (30 checks),
and `make signoff` in a clean clone with an empty HOME rebuilds the layout, the
committed hand-off views and the sign-off figures and ends SIGNOFF PASS (run
r17). Later commits leave 1.0's layout and hand-off views as they were, and
its clean rebuilds at 069bae6 and 2b9e0fb give the same views (runs r23 and
r28). The clean rebuild
of the commit before it, bf7b10e, failed routing, DRC and LVS because the hold
ECO extracted the database in the session that wrote it (run r16).

The release contains the RTL (frozen at commit 21e6fd5) and its testbench,
the constraints of both modes, the flow from synthesis to GDS with the hold
ECO, the sign-off configuration, and the hand-off views in `handoff/`. Its
known limits are listed under Open items.

## Targets

Figures come from run r14 (commit fa3c6d7), which the whole sign-off judged
with SIGNOFF PASS, and from the project's own scripts on the same database.
Power, IR drop and the timing of macro paths rest on the typical-only SRAM
views, with the macros at the specified 3, 5 and 1 mW, and are estimates.

| target | specification | measured | from |
|---|---|---|---|
| clock, setup at SS with 5% OCV | 889 ps | +22.8 ps slack after routing | r14, sign-off |
| hold in `func` at SS, TT and FF | met | +12.4, +9.8, +1.3 ps | r14, sign-off |
| setup and hold in `shift` | met | setup +1,836 ps; hold +1.3 ps and removal +5.9 ps at FF | r14, sign-off |
| clock insertion and skew, SRAM pins included, both modes | 350 ps, 80 ps | 305.0 and 49.5 ps at SS, 235.1 and 38.3 at TT, 195.8 and 33.1 at FF (34.7 in `shift`) | r14, `make clock-tree` |
| SLVT share of cells | at most 32% | 22.1% | r14, `tests/layout/cell_mix.py` |
| static IR drop per rail | at most 2% | 1.42% on VDD, 1.37% on VSS, at 96.5 mW with 60.3 mW of macros | r14, sign-off |
| die area, fixed at RTL freeze | at most 25,000 um2 | 25,000 um2 (186.678 x 133.920 um) | r14, sign-off `goals` |
| input-stage read to output-stage write, every bank pair | at most 5 cycles | 4 for all 64 pairs | r14, `make dprobe` and `make known-risks` |
| port-to-port latency | 128 to 142, identical | 137 in every run and sample | bench |
| throughput | 8 samples per cycle | 8.000 | bench `workload` |
| starting utilization and aspect | 52%, about 1.4:1 | 52.0%, 1.40:1 (core 184.518 x 131.760 um); 53.6% after routing | r14, floorplan check and cell mix |
| scan chains | 16, balanced within 10% | 16 of 287 to 288 flops | r14, floorplan check |
| size | about 50,000 placed cells | 46,625, taps and fill excluded | r14 |
| coverage, lines and branches | 90% | 100% and 100% | r14, sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | r14, sign-off |
| DRC and LVS | no error beyond a stock block's | pass; DRC on 54 of 266 windows, as the command samples | r14, sign-off |

The block has 4,135 fewer placed cells than r10's 50,760, because hold now
takes 2,440 buffers instead of 6,556 (runs/r14). COEF_WIDTH is already at 9,
the top of the accepted range, and nothing is added to reach a size.

RTL freeze: the RTL is frozen at commit 21e6fd5, unchanged since, with a die
of 186.678 x 133.920 um (25,000 um2) and a core of 184.518 x 131.760 um
(24,312 um2), the outline that the 52% starting utilization gave. The locked
limits carry the outline as the goal `die_area_um2`. The outline is fixed in
`flow/outline.tcl`, and `flow/floorplan.py` generates the floorplan from
`flow/floorplan.toml`. A later RTL change needs a reason from a report, a
review or a failing test.

## Closure

Hold is closed at its cause. `make hold-classes` set the tree step's estimate
beside the extracted slack for every endpoint (runs/r12): the 20 ps margin of
r10 was twice the largest loss of the endpoints that decide the result, and
scan neighbours on different leaf nets took 2,471 buffers. The chains are now
ordered by leaf after the tree, the margins are 11 and 13 ps from the measured
loss, and a hold ECO runs on the routed database (runs/r14). The tree step's
hold buffers fell from 6,431 to 2,202. An estimate at the extracted wire
capacitance removed the clock part of the loss but not the data part, and was
not adopted (runs/r15).

## Open items

- Release 1.1's timing stage (`eco/timing_repair.tcl`) stops with EST-0104
  (inconsistent parasitics state) in the present OpenROAD once it has
  something to repair. It passes in 1.1's rebuild only because nothing there
  is under its margins. On 2.0.1 its own extraction read -4.0 ps of hold on
  scan inputs that 2.0's database shows as well, where sign-off reads +1.6 ps,
  so the x.y.1 ECOs have no timing stage and sign-off judges them (run r36).
- Release 2.1.1 keeps +0.4 ps of hold at FF in `shift` (2.1: +0.7 ps) and
  1.0.1 and 1.1.1 keep +1.3 ps at FF, as their releases do; a top must not
  lean on the block's hold.
- On the compact tile the ECO's relaxation pulls the patch cells toward their
  inputs, so three of them sit beside the reset synchronizers, about 60 um
  from the armed flop across a macro (run r36). Timing is met, and the
  placement was not tuned.
- The `reset_window` cases put the fall 9.0 to 9.9 ns before the edge that
  starts the transfer: the bench's pclk period is 10 ns, so a fall more than
  10 ns before it makes that edge the second after the fall, which the
  second-edge cases cover.
- CI runs the source checks of the 1.1.1 and 2.0.1 configurations only;
  1.0.1's copy gets them in its sign-off. The same holds for 1.1.2, 2.0.2
  and 1.0.2.
- Sign-off's mutant run on the x.y.2 copies leaves the glitch filter's mutant
  (`u_apb.reset_view_last stuck at 1`) as a survivor, because zero-delay
  simulation of the whole block never glitches the view. The unit bench
  `tests/reset_view/view_glitch_tb.sv` kills it (`make view-glitch-fault`,
  run r37), outside sign-off's mutant run.
- On 3.0.2 the new path from the first plain flop through the view's AND gate
  is the worst hold path in `shift` at FF, at +0.11 ps (3.0.1: +1.47 ps on
  another path). It is met and was not changed. On 2.1.2 the same path missed
  by 2.6 ps with the LVT gate and passes with the RVT one (run r37).
- The first plain flop of `u_core_rst_pclk_sync` lies about 42 um from the
  view synchronizer on 1.0.2, and the ECO's relaxation puts the AND gate
  between them, 28 um from the flop and 14 um from the synchronizer
  (runs/r37_view_eco_area_1_0_2.png). Timing is met, and the placement was
  not tuned.
- The `reset_twice` cases put the second fall at its nominal position only;
  the bench's clocks never share an edge, so a release that meets a pclk
  edge's setup window, which comes one edge later, is not driven.
- No `make signoff` has run in one piece with the x.y.1 or x.y.2 releases in
  it, and `make view-release` has run in this work's build folder only, not
  from a clean clone. The x.y.2 ECOs started from the x.y.1 databases that
  run r36 rebuilt.
- Release 2.0's own layout keeps its clock-tree miss: 98.6 ps of clk_core
  skew in `shift` at SS against the project's 80 ps (`signoff/pending`,
  `grade-clock-skew-shift`, run r26), because the APB registers take clk_core
  through the clock mux, which release 1.0's tree hangs on the root net.
  Release 2.1 closes it on the same layout (64.0 ps, run r29); 2.0 is left as
  it was. `make signoff` runs 2.0's clock-tree check, prints that one miss and
  goes on (`make grade-clock-tree-listed`, which fails if anything else on 2.0
  misses, and is seen to fail on 2.1's layout, where nothing does).
- The grade's ECO stage (`make grade-eco`, run r27) repairs hold on the
  routed database and routes only the nets that it touches, but repair passes
  by the scan enable net while case analysis holds scan_en, the session with
  scan_en free made the slew worse, and its router rewired the clk_core trunk
  (`grade/tests/clock_wires.py`). It is not in the release path.
- Release 3.0 keeps +1.6 ps of hold at FF in both modes and +8.8 ps of
  setup at SS in `func` (run r34); a top must not lean on the block's hold.
- Release 3.0 hangs the APB clock mux on the root net, as release 1.0 does,
  not on the trunk as in 2.1: on the compact tile's tree the trunk tap put
  the APB registers 52 ps early in `shift` (112.9 ps of skew on the global
  routes, run r33).
- The compact tile's tree builder clusters gate buffers of several banks
  onto one branch; the resistance-aware global route with 0.10 of M6 keeps
  those branches short enough (57.6 ps at SS on the global routes, run r34),
  but the clustering itself is not changed. With that M6 setting detailed
  routing took 17 iterations to reach 0 violations.
- clk_core insertion at SS rose from 304.8 ps on the routed layout to
  317.8 ps after the ECO stage, which widened and rerouted the trunk; the
  13 ps were not traced to a net (run r34).
- The scan enable's slew check before routing (`make compact-scan-enable`)
  keeps 15 ps of margin for detailed routing, a figure taken from three
  layouts; its estimate read 248.3 ps where the limit is 320 (run r34).
- The IR estimate at placement (`make compact-ir-estimate`) scales 1.x's
  sign-off drop by PSM's ratio, so it is relative: 0.66% on VDD against
  0.83% at sign-off (runs r33, r34).

- Hold at FF keeps only 1.3 ps on both release layouts. Release 1.0's hold
  ECO (`flow/hold_eco.tcl`) found nothing under 0 there. When it does mend, it
  routes the whole design again, and that repair path has not run since the
  extraction fix (runs/r14, r16). It stays as it is, because 1.0 is frozen.
  The working form is the ECO stage in `eco/`, which routes only the nets that
  it touches: on copies of 1.0 with the hold margin raised to 5 and 8 ps it
  added 2 and 28 buffers and passed sign-off's routing, DRC, LVS and timing
  (runs/r18, also with the library's present fill form). It repairs short of
  its margin, because it times the nets that it changes on estimates.
- In every ECO run on this database the router stops once with DRT-1231 on
  the scan-enable pin of `u_map.gain_stage[0][311]`, a net that the ECO does
  not touch, and routes cleanly after that net loses its wire too. Why the pin
  loses its access point is not known. The router also moves about 27
  neighbouring nets, the clock trunk among them (runs/r19).
- The release 1.1 timing stage found nothing to repair, so its repair branch
  ran only in the r18 rounds.
- The `swaps` bench run's reads at a completion edge assume that the core
  serves a request at the third core edge after the pclk edge that starts it.
  The interface allows the fourth, where those reads would fail on a correct
  design. They stay so, because from the ports a core that serves at the
  fourth edge looks like one whose count steps an edge early: a bench that
  took either value let the SWAPS mutant `read_after_edge` survive (run r22).
- 1.0's `swap_sweep` run fails at 0.875 ns, where a pclk period is exactly
  80/7 core periods and the swap arrivals cover only 28 of the 64 slots. It
  passes at 833 and 889 ps, so `tb/brazos_swm_tb.sv` is unchanged (run r22).
- Sign-off's `rtl` check leaves top bits of the gain sums to 20,000 random
  cycles: four on r14 (`u_gain[0].sum_q[14]`, `u_gain[1].sum_q[14]`,
  `u_gain[2].sum_i[13]` and `u_gain[7].sum_i[13]`), and six on r19, whose
  gain lanes are 1.0's, so the set varies between runs. `equiv` proves every
  one of the 16,990 points against the synthesized netlist. ABC's speed script
  in synthesis restructures the sums' full adders, so the cones are already
  hard in `1_2_yosys.v`. The platform's adder map makes the proof complete but
  costs the partial products about 40 ps of setup, and is not in use until that
  is won back (runs/r13).
- Setup at SS keeps 22.8 ps, against 44.4 ps on r10. The difference is the
  routing of the clock root net (run r21). What moved that net between the two
  runs, which differ in 4,116 hold buffers and in scan order, is not isolated.
- The project's triage and sign-off differ by a few ps on the same path
  (on r25, +16.8 ps against +10.9 ps on `in_data[171]` to the input capture
  register); the two extract separately and the difference was not traced.
  Timing figures in the records are sign-off's.
- DRC covers the command's draw of 54 of the 266 windows.
- No DEF reader has parsed the scan DEF. Its chains equal those that
  `tests/scan/scan_shift.py` traces in the final netlist.
- `lock` reads N/A in a clone that has no locked folder beside it.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the model's unit tests, `signoff run signoff/brazos_swm.toml --only
lock,design,bench,coverage,mutants`, the bank-pair probe, the four-state reset
run on the RTL, the scan shift cases, the flow through placement, the
placed-database, floorplan and reset-tree checks, the cell mix, a shift through
all 16 chains of the placed netlist, and `signoff run --early` on the placed
database. Each of the project's own checks is also run once on a damaged input,
which it must reject. Stage by stage: `make synth`, `make floorplan`, `make place`,
`make place-report`, `make picture`, `make cts`, `make grt`, `make route`,
`make finish`, `make picture-route`. Release 1.1: `make eco-sources` applies
`eco/swaps.patch` to `build/eco/src`, `make eco-finish` runs the ECO stages
to GDS, `make eco-handoff` writes its views, `make eco-picture` draws the
changed area, and `make eco-final-scripts` runs the project's scripts on its
final database. CI also runs the ECO configuration's lock, design, bench,
coverage and mutants on the patched copy, the model tests and the mutant
check of the new logic (`make eco-mutants`), and the check that the 1.0
sources are unchanged. For the grade it runs the source checks of
`signoff/brazos_swm_1g2.toml` at 833 ps, the bank-pair probe and the reset-X
run on the grade's copy, the proof of the grade's map against 1.1's
(`make grade-map-equiv`), the check that the grade's SDCs match their
generator (`make grade-sdc-check`), the grade's flow through placement
(`make grade-place`) with `signoff run --early` on its placed database and
the floorplan and placement checks, and the comparison of 2.0's committed
LEF and pin list with 1.1's (`make grade-handoff-same`), and that of 2.1's
committed views with 2.0's (`make grade-mux-same`), each with its fault case.
For the compact tile (release 3.0) it runs the check that its floorplan
script matches its generator, its flow through placement (`make
compact-place`) with `signoff run --early` on the placed database, the
floorplan and placement checks at the compact tile's window, the IR estimate
at placement (`make compact-ir-estimate`), and the comparison of 3.0's pin
list with 1.1's by edge and order (`make compact-pins-same`), each with its
fault case. For releases 1.0.1 to 3.0.1 it runs the bench's
`reset_in_command` on the three changed copies at 889 and 833 ps and on two
copies without the change, where it must fail, and the source checks of the
1.1.1 and 2.0.1 configurations. For releases 1.0.2 to 3.0.2 it runs
`reset_in_command` on the three copies with the reset-view change at both
periods and on the same copies with the x.y.1 RTL, where it must fail, the
unit bench of the view's glitch on the three copies and on a copy whose core
takes the view at one edge, where it must fail, and the source checks of the
1.1.2 and 2.0.2 configurations.
The clock-wire check's fault case needs two routed databases, so it runs in
`make signoff`, not in CI. `make ci` runs these checks side by side,
`CI_JOBS` at a time (6 by default); `.ci/run` took 13m38s alone on the
machine's 15 cores, with an empty `HOME` on a clean clone of 20c76eb (run
r37; 13m38s at 5af67bd in run r36). `make known-risks`, `make congestion` and
`make pictures` measure the plan's known risks on the final layout and draw
their pictures into `doc/`. `make signoff` builds releases 1.0, 2.0 and 3.0 to GDS
side by side (8 threads each), writes 1.0's hand-off views, runs the whole
`signoff run` and the project's scripts on 1.0's final database, applies the
1.1 ECO and does the same for 1.1, runs 3.0's ECO stage and writes its views,
then signs 2.0 and 3.0 off with `--release` side by side while it applies
the 2.1 ECO and writes 2.1's views, signs 2.1 off with `--release`, and runs
the project's scripts on 2.0's, 2.1's and 3.0's final databases side by side
(`make grade-final-scripts`, `make grade-mux-final-scripts`, `make
compact-final-scripts`), and last builds, signs off with `--release` and
checks releases 1.0.1 to 3.0.1 (`make reset-release`), then releases 1.0.2
to 3.0.2 (`make view-release`). Its exit status is 0
only when every release gives SIGNOFF PASS and the scripts of every release
but 2.0 pass, 2.0's and 2.0.1's clock-tree check giving only its listed miss. Two makes in one
build folder take turns at the patched copies of the sources (`flock`). Release 2.0's clock-tree check is reported and does not stop
it: it prints its one listed miss (skew in `shift` at SS), and only another
miss on 2.0 would stop the run. Release 2.1's stages: `make grade-mux-measure`
(the in-memory table of taps), `make grade-mux` (the ECO and its GDS),
`grade-mux-handoff`, `grade-mux-handoff-commit`, `grade-mux-signoff`,
`grade-mux-final-scripts` (with `grade-mux-clock-wires` and its fault case),
`grade-mux-same` and `grade-mux-picture`.
The compact tile's stages are `make compact-synth`, `compact-floorplan`,
`compact-place`, `compact-cts`, `compact-grt`, `compact-scan-enable` (the
scan enable's slew on the global routes, which `compact-route` runs first),
`compact-route`, `compact-finish`, `compact-eco` (its ECO stage),
`compact-handoff`, `compact-handoff-commit`, `compact-signoff`,
`compact-final-scripts`, `compact-picture`, `compact-picture-route`, and
its triage `make compact-triage-place` and `make compact-triage`; the
floorplan script is written by `make compact-floorplan-script`.
The core-reset releases' stages are `make reset-sources` (the three
changed copies), `make reset-cells`, and for each release X of 1_0_1, 1_1_1,
2_0_1, 2_1_1 and 3_0_1 `make reset-synth-X`, `reset-eco-X` (the ECO and the
GDS), `reset-handoff-X`, `reset-handoff-commit-X`, `reset-signoff-X`,
`reset-final-scripts-X` and `reset-picture-X`; `make reset-release` runs them
all as `make signoff` does, three releases at a time, and `make reset-bench`
and `make reset-bench-fault` run the bench's `reset_in_command` on the copies.
The reset-view releases' stages are `make view-sources` (the three copies,
made from the core-reset copies), `make view-cells`, and for each release X
of 1_0_2, 1_1_2, 2_0_2, 2_1_2 and 3_0_2 `make view-synth-X`, `view-eco-X`
(the ECO, or for 2_1_2 the wiring change and the threshold swap, and the
GDS), `view-handoff-X`, `view-handoff-commit-X`, `view-final-scripts-X` and,
but for 2_1_2, `view-picture-X`; `make view-release` runs them all with `signoff run
signoff/view/release_X.toml --release`, three and then two releases at a
time. `make view-bench` and `make view-bench-fault` run `reset_in_command`
on the copies, and `make view-glitch` and `make view-glitch-fault` the unit
bench `tests/reset_view/view_glitch_tb.sv`.
The grade's stages are `make grade-synth`, `grade-floorplan`, `grade-place`,
`grade-cts`, `grade-grt`, `grade-route`, `grade-finish`, `grade-picture`,
`grade-picture-route`, `grade-handoff`, `grade-handoff-commit`, and its
triage `make grade-triage-place` and `make grade-triage`. Runs go to `build/`. The bench alone runs
with `tb/run_local.sh` (`--src` for a patched copy, `--period` for another
clock), and the model's cases are regenerated with
`python3 model/gen_cases.py`.

## Hand-off

The views that chip integration takes over are committed in `handoff/`: the
LEF abstract, Liberty views at SS and FF, the SDCs of both modes, the scan
chains as a scan DEF and the pin list as CSV. `make handoff` writes them from
the final database into `build/handoff`, together with the GDS, the netlist
and the SPEF, and `make handoff-commit` copies the committed ones into
`handoff/`. The GDS, netlist and SPEF stay in `build/handoff` and are never
committed, because the project keeps no layout, netlist or parasitics under
version control. Sign-off's `rebuilt` check compares `handoff/` with a fresh
`make handoff`, and `make scan-def-fault` shows the scan DEF script stopping
on a copy of the final database with one chain cut. The views of release 1.1
are in `handoff/release_1_1` (`make eco-handoff`, `make eco-handoff-commit`),
those of release 2.0 in `handoff/release_2_0` (`make grade-handoff`,
`make grade-handoff-commit`) those of release 2.1 in `handoff/release_2_1`
(`make grade-mux-handoff`, `make grade-mux-handoff-commit`) and those of
release 3.0 in `handoff/release_3_0` (`make compact-handoff`, `make
compact-handoff-commit`), those of release X.Y.1 in
`handoff/release_X_Y_1` (`make reset-handoff-X_Y_1`, `make
reset-handoff-commit-X_Y_1`) and those of release X.Y.2 in
`handoff/release_X_Y_2` (`make view-handoff-X_Y_2`, `make
view-handoff-commit-X_Y_2`), each checked by its own configuration. The
views, their figures and the file sizes are described in
doc/integration.rst.

## Tools

The sign-off command `signoff` is needed: it judges the design, and only its
SIGNOFF PASS counts as signed off. The flow needs OpenROAD-flow-scripts with
its ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator
and Icarus Verilog, KLayout with its Python module, ImageMagick for the run
pictures, Python 3 with NumPy, and `flock` from util-linux.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification, the integration notes and the design review table |
| `handoff/` | the committed hand-off views of 1.0, written by `make handoff`, of 1.1 in `handoff/release_1_1`, of 2.0 in `handoff/release_2_0`, of 2.1 in `handoff/release_2_1`, of 3.0 in `handoff/release_3_0`, of 1.0.1 to 3.0.1 in `handoff/release_1_0_1` to `handoff/release_3_0_1`, and of 1.0.2 to 3.0.2 in `handoff/release_1_0_2` to `handoff/release_3_0_2` |
| `compact/` | the compact tile's (release 3.0) flow configuration, outline, floorplan generator and its input, grid, global-route settings, trunk rule and pin comparison |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the reference model and the case generator |
| `tb/` | the self-checking bench and the macro simulation models |
| `tests/` | generated cases, the bank-pair probe, the floorplan checks and the unit bench of the reset view's glitch |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | ORFS configuration and the floorplan, scan, grid and tap scripts |
| `eco/` | release 1.1: the SWAPS patch, its netlist form and the ECO stages, which route the touched nets only; hold ECO rounds on copies of 1.0 (`make eco-route-trial`); in `eco/reset`, the core-reset patches, their netlist form, ECO stage and make targets of releases 1.0.1 to 3.0.1, and the reset-view patches, netlist form, ECO stages and make targets of releases 1.0.2 to 3.0.2 |
| `grade/` | the 1.2 GHz grade's own changes: its patch on release 1.1's copy, the SDCs of both modes, its flow configuration, placement levers and its map proof; the clock tree step and ECO stage of run r27 (outside the release path); release 2.1's metal-only ECO and its measurement in `grade/mux_eco`, and the clock-wire check in `grade/tests` |
| `signoff/` | the sign-off configurations (1.0, 1.1 in `signoff/eco`, 2.0, 2.1 in `signoff/mux`, 3.0, 1.0.1 to 3.0.1 in `signoff/reset`, and 1.0.2 to 3.0.2 in `signoff/view`) and the locked limits of 1.x, of the grade and of the compact tile |
| `runs/` | the run table and a record of each run that decided something |
