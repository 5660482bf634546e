r21: release 1.1 timed at 833 ps
================================

The 1.2 GHz grade must close the release 1.1 block at an 833 ps clk_core, so
release 1.1's routed layout was timed against the grade's functional
constraints before choosing any lever. The database is the one that r19 built
and r20 rebuilt (``build/flow/results/asap7/brazos_swm/eco/6_final.odb`` with
the flow's ``6_final.spef``), and nothing in it was changed. The constraints
are ``grade/constraints/brazos_swm_func.sdc``: clk_core and the three crossing
and reset bounds at 833 ps, everything else as signed off (27 ps of setup
uncertainty, 5% OCV, port budgets of 356 ps in and 400 ps out). Shift keeps
clk_core at 5 ns and its own SDC. Setup is read at SS and hold at FF, with
propagated clocks, from the scripts of commits cebffd8 and 6ca7052, with
``ECO=build/flow/results/asap7/brazos_swm/eco``::

   make triage TRIAGE=build/triage_r11/833 TRIAGE_ODB=$ECO/6_final.odb TRIAGE_SPEF=$ECO/6_final.spef \
       TRIAGE_SDC_FUNC=grade/constraints/brazos_swm_func.sdc TRIAGE_PERIOD=833
   make triage TRIAGE=build/triage_r11/889 TRIAGE_ODB=$ECO/6_final.odb TRIAGE_SPEF=$ECO/6_final.spef
   make path-stages (the same variables as the 833 run), then again with STAGES_SLVT=1
   signoff run signoff/brazos_swm_1g2.toml --only timing -D results=$ECO -D release=$ECO \
       --out build/signoff/r11_833

The project's timing sessions ran with 4 threads.

Constraints and period as arguments
-----------------------------------

The timing scripts now take their constraints and the clock period instead of
reading 1.0's SDC, with 1.0's as the defaults.

.. list-table::
   :header-rows: 1

   * - script
     - argument
     - Makefile variable, default
   * - ``tests/timing/timing_paths.tcl``
     - ``TIMING_SDC``, ``constraints/brazos_swm_$mode.sdc`` if unset
     - ``TRIAGE_SDC_FUNC`` and ``TRIAGE_SDC_SHIFT``, 1.0's SDCs
   * - ``tests/timing/triage.py``
     - ``--period``, 889 if not given
     - ``TRIAGE_PERIOD``, 889
   * - ``tests/timing/path_stages.tcl``
     - ``STAGES_SDC``, 1.0's func SDC if unset
     - ``TRIAGE_SDC_FUNC``
   * - ``tests/layout/known_risks.tcl``
     - ``RISK_SDC``, 1.0's func SDC if unset
     - ``RISK_SDC``, the same

The path report's header now names the SDC and the clk_core period it was
timed at, and ``triage.py`` stops with TRIAGE ERROR when a func report was
timed at another period than the one it is given. ``make triage-fault`` has a
third case for that (``tests/cases/timing/other_period.txt``) and passes, and
``make known-risks-fault`` passes on the 1.1 database.

With the defaults, the path, pair and buffer lines of the 1.1 and 1.0 func
reports at SS are the same byte for byte as those of the script before the
change, and ``known_risks.tcl`` prints the same report but for its header
line. Under the 833 ps SDC the same database gives other figures, as it
should: 12,105 of the 12,293 setup lines change, the worst setup falls from
+22.8 to -33.2 ps, and the known-risk report's stages fall by 56 ps (for
the farthest bank pair, input bank 6 to output bank 3, the bank read from
+409.6 to +353.6 ps and the read to lane select from +458.3 to +402.3 ps). Both
known-risk runs end RISKS PASS, since none of their paths reaches a gain
stage.

Slack by class
--------------

The triage classes now follow the grade's budget. Port 0's frame logic is
every path from ``in_valid``/``in_sof`` into the frame timer and the map's
registers (the align terms of ports 1 to 7 count here too, since each compares
with port 0). The swap state and count class is the swap state, swap count and
page pointers, reached from other registers. The path report also searches
from port 0's two pins, from the map and frame timer registers into the swap
state, and from every macro, so an endpoint counts in each class that has a
path to it. The last row takes each endpoint once, at its worst path.

.. list-table:: Setup at SS, func, release 1.1 with its SPEF (ps)
   :header-rows: 1

   * - class
     - endpoints
     - under 0 at 833
     - worst at 833
     - total negative at 833
     - under +30 at 833
     - worst at 889
   * - gain stage 1
     - 1,096
     - 7
     - -33.2
     - -129.3
     - 43
     - +22.8
   * - port 0's frame logic
     - 32
     - 0
     - +8.0
     - 0
     - 2
     - +64.0
   * - bank writes (map pages included)
     - 2,202
     - 0
     - +25.8
     - 0
     - 12
     - +81.8
   * - gain stage 2 and output register
     - 656
     - 0
     - +84.6
     - 0
     - 0
     - +140.6
   * - crossbar stages
     - 400
     - 0
     - +112.7
     - 0
     - 0
     - +168.7
   * - input capture
     - 192
     - 0
     - +134.2
     - 0
     - 0
     - +190.2
   * - map distribution to banks, lanes and gain lanes
     - 1,728
     - 0
     - +134.5
     - 0
     - 0
     - +190.5
   * - APB and crossings
     - 523
     - 0
     - +154.4
     - 0
     - 0
     - +210.4
   * - frame timer and bank control
     - 64
     - 0
     - +211.2
     - 0
     - 0
     - +267.1
   * - swap state and count
     - 12
     - 0
     - +241.1
     - 0
     - 0
     - +297.1
   * - macro reads (estimate)
     - 648
     - 0
     - +329.3
     - 0
     - 0
     - +385.3
   * - scan
     - 4,614
     - 0
     - +374.4
     - 0
     - 0
     - +430.4
   * - all endpoints
     - 11,891
     - 7
     - -33.2
     - -129.3
     - 57
     - +22.8

At 889 ps no endpoint is under 0, so the total negative slack there is 0 in
every class. Every class moves by exactly 56 ps, because the same paths are
timed against a shorter cycle. Only 7 endpoints had less than 56 ps at 889,
and all 7 are in gain stage 1 of lane 5. Gain stage 1 by lane at 833 is
+35.3, +29.2, +35.0, +55.8, +14.7, -33.2, +12.2 and +34.1 ps for lanes 0 to 7.
The bank writes nearest the edge are those of output banks 0 and 1 (worst
+25.8 and +31.8 ps), and the macro reads and writes rest on the typical-only
SRAM views.

Hold at FF does not depend on the period, and both runs give the same table:
bank writes +1.3 ps (``u_xbar.lanes[92]`` to output bank 3's ``wdata_in[20]``),
map distribution +4.4, scan +8.7, crossbar +10.2, frame timer +11.1, port 0's
frame logic +11.4, input capture +11.8, gain stage 2 +12.6, APB +14.9, swap
state +41.5, gain stage 1 +48.9 and macro reads +64.3 ps.

Sign-off's own extraction agrees with the flow's SPEF to the endpoint::

   FAIL  slack        44 of 45 items passed, 106 s
         fail setup/func/SS: -0.033174 ns (at least 0), u_out_bank[5].sample[21]$_DFF_P_/QN to
         u_gain[5]/high_ii[13]$_DFF_P_/D; 7 of 11643 endpoints miss, by 0.1293 ns in all
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   SIGNOFF FAIL brazos_swm_1g2 (not signed off): 7 passed; failed: slack

Its other figures: setup in func +136.0 ps at TT and +206.4 ps at FF, hold
+1.26 ps at FF in both modes, and shift setup +1,805.6 ps at SS.

The ten worst setup paths
-------------------------

All ten start at two read registers of output bank 5 and end in the high
partial products of gain lane 5. Times are in ps, the cell delay includes
the register's clock to output, and the Vt counts are of the gates between the
two flops.

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - launch, capture clock
     - clock to QN
     - cell, wire
     - QN to partial product
     - start to end (um)
     - LVT, RVT, SLVT gates
     - with SLVT twins
   * - ``sample[21]`` to ``high_ii[13]``
     - -33.2
     - 287.4, 247.0
     - 139.2
     - 747.0, 47.9
     - 230.7
     - 99.0
     - 2, 2, 13
     - -12.3
   * - ``sample[21]`` to ``high_iq[15]``
     - -28.2
     - 287.4, 246.9
     - 139.2
     - 743.3, 41.0
     - 224.5
     - 107.0
     - 2, 2, 13
     - -11.7
   * - ``sample[21]`` to ``high_ii[11]``
     - -19.5
     - 287.4, 246.9
     - 139.2
     - 734.1, 47.2
     - 230.7
     - 99.1
     - 2, 2, 13
     - +1.6
   * - ``sample[6]`` to ``high_qq[16]``
     - -18.3
     - 287.8, 246.9
     - 156.0
     - 736.1, 39.8
     - 209.2
     - 103.1
     - 1, 3, 12
     - +18.1
   * - ``sample[21]`` to ``high_ii[15]``
     - -16.9
     - 287.4, 247.3
     - 139.2
     - 730.5, 48.6
     - 230.7
     - 100.3
     - 2, 2, 13
     - +4.1
   * - ``sample[6]`` to ``high_qq[15]``
     - -10.9
     - 287.8, 247.0
     - 156.0
     - 728.0, 39.4
     - 209.2
     - 101.1
     - 1, 2, 14
     - +27.3
   * - ``sample[6]`` to ``high_qq[8]``
     - -2.3
     - 287.8, 246.7
     - 142.2
     - 720.7, 39.2
     - 216.9
     - 84.3
     - 1, 5, 9
     - +74.0
   * - ``sample[6]`` to ``high_qq[13]``
     - +2.5
     - 287.8, 247.3
     - 156.0
     - 721.7, 39.2
     - 209.2
     - 98.5
     - 2, 3, 12
     - +53.3
   * - ``sample[21]`` to ``high_ii[16]``
     - +5.3
     - 287.4, 247.0
     - 139.2
     - 710.2, 48.2
     - 230.7
     - 99.1
     - 2, 3, 10
     - +37.2
   * - ``sample[21]`` to ``high_ii[14]``
     - +5.9
     - 287.4, 247.1
     - 139.2
     - 709.1, 48.4
     - 230.7
     - 99.6
     - 2, 2, 11
     - +26.5

The worst path shows the shape of all ten::

   u_out_bank[5].sample[21]/QN   426.6 ps at x 82.8 um (LVT flop)
   wire 53.1 um, INVx2 RVT 70.1, wire 15.2 um, BUFx5 LVT 62.5, wire 20.5 um,
   AND2x2 RVT 54.9 (the partial product bit) at x 160.5 um        657.3 ps
   four XNOR2 and an XOR2, then the carry logic (AO32, AO221, NAND2,
   AOI211, AO211, OA21, AND3, OR3, XOR2), all SLVT but one, within 15 um
   u_gain[5]/high_ii[13]/D                                       1082.4 ps

The register sits next to its macro, 88 um of wire from its lane, and the
stretch from its output to the partial product takes 231 ps. The adder tree
and the carry into the top product bits take the other 425 ps. The product
registers are clocked 40.4 ps before the read registers (launch 287.4 ps,
capture 247.0 ps, of which 15.3 ps come back as pessimism removed).

Levers, all within the register count:

* SLVT. The ten paths run through 28 cells that are not SLVT: the two read
  registers, the ten product flops and 16 gates and buffers. With their SLVT
  twins in memory (``STAGES_SLVT=1``, same footprint, wires as extracted),
  eight of the ten meet 833 ps and the two worst reach -12.3 and -11.7 ps.
  The 32% limit leaves room for about 4,600 more SLVT cells over r14's 22.1%,
  so 28 are no concern. Hold at FF was not timed after the swap.
* Clock. The product registers of lane 5 take their clock through
  ``clock_branch_3_3`` and the product gate, 40 ps ahead of the read
  registers. Gain stage 2 of lane 5 has +135.8 ps at 833 and gain stage 1 of
  lane 5 has +55.3 ps of hold at FF, so a later clock on lane 5's product gate
  can be afforded on both sides. This is the same time that r10 had and r14
  lost (below).
* Placement. Moving output bank 5's read registers next to gain lane 5 cuts
  the 88 um and most of the 231 ps stretch, and the macro read into those
  registers has +419.1 ps at 833 (estimate) to take the distance. The plan
  already names this move.
* Coefficient recoding. The partial products are formed by AND gates on the
  coefficient bits in stage 1. A recoded coefficient (for example radix-4
  Booth of the 5-bit signed upper part) can be formed in the map's spare
  output stages (``GAIN_LAG`` 8) and shortens the adder tree. This was not
  tried.

SLVT alone does not close the two worst paths. SLVT with either the clock or
the placement lever has the room on these figures, but neither of those was
tried here.

The worst of the next classes:

* Port 0's frame logic, +8.0 ps (``in_valid[0]`` to
  ``u_frame_timer.accepted``) and +17.0 ps (to ``u_map.out_page``). The pin is
  at the top left corner (0, 132.4 um) and the frame logic at about (50, 56)
  um, 126 um away. Two buffers and 101 um of wire take 130 ps before the
  first gate. On 1.0's layout the same path had +98.8 ps at 889 against +64.0
  ps on 1.1, so the SWAPS ECO cost it 34.8 ps. The ECO hung 9 of its gates on
  the net of the port's second buffer (9 loads in 1.0, 18 in 1.1), which
  makes that buffer and its wire 18.3 ps slower, and the port's reference
  arrival is 8.2 ps later. No register can go in, so the levers are placement
  of the lock, count and swap flops near port 0's pins, a buffer of their own
  for the count's taps, and SLVT on the 5 RVT and 2 LVT cells of the path.
* Bank writes, +25.8 ps (``u_frame_timer.count[0]`` to output bank 0's
  ``wmask_in[23]``). The output banks' 384 write mask pins take their worst
  paths from the frame count, and on this one six LVT buffers in a row take
  528 ps. Levers are SLVT on that buffer tree or a tree with fewer levels.
  These figures rest on the typical-only macro view.
* Gain stage 1 of lanes 6 and 4, +12.2 and +14.7 ps, the same structure as
  lane 5 with 75 and 70 um between register and product.

Port-register skew
------------------

Sign-off's ``clocks`` check measures how far the clock at each register on a
port path lies from the mean arrival (``port_skew``), and allows 5% of the
period at ASAP7. On the 1.1 layout, in its own extraction:

.. list-table::
   :header-rows: 1

   * - mode, clock, corner
     - port skew
     - allowance at 889
     - allowance at 833
   * - func, clk_core, SS
     - 18.57 ps (``u_in_bank[5].in_register[7]`` at 292.1 ps, mean 273.5 ps)
     - 44.45 ps
     - 41.65 ps
   * - func, clk_core, TT and FF
     - 14.75 and 12.45 ps
     - 44.45 ps
     - 41.65 ps
   * - func, pclk, SS
     - 9.94 ps
     - 500 ps
     - 500 ps
   * - shift, clk_core, SS
     - 26.18 ps (``u_gain[1]/low_ii[7]``)
     - 250 ps
     - 250 ps

All 444 port registers in func pass at 833. The figure is 18.59 ps on r14 and
14.39 ps on r10. Sign-off's ``port_skew_ns`` figure (26.18 ps) is the largest
of all modes, which is the shift entry.

From r10 to r14
---------------

Setup fell from +44.4 ps (r10) to +22.8 ps (r14) on the same RTL and the same
synthesized netlist. The worst path moved from ``u_out_bank[5].sample[18]``
to ``sample[21]``, both into ``u_gain[5]/high_ii[13]``. Both pairs were timed on
both layouts at 889 ps with the layouts' own SPEF files:

.. list-table::
   :header-rows: 1

   * - path into ``u_gain[5]/high_ii[13]``
     - r10
     - r14
   * - from ``sample[18]``
     - +44.37 ps (r10's worst)
     - +39.17 ps
   * - from ``sample[21]``
     - +55.65 ps
     - +22.84 ps (r14's worst)

r14 started from r10's placement (``3_place.odb`` is the same file), and the
cells on the ``sample[21]`` path have the same masters, Vt and places in both
layouts (2 LVT, 2 RVT, 13 SLVT, 99.0 um from start to end). The clock buffers
stand in the same places too. What differs is the routing of two nets:

.. list-table:: The ``sample[21]`` path, r10 against r14 (ps)
   :header-rows: 1

   * - stage
     - r10
     - r14
     - change
   * - launch clock at ``sample[21]``
     - 290.5
     - 286.9
     - -3.7
   * - clock to QN
     - 129.8
     - 139.2
     - +9.4
   * - wire to ``_14486_``, ``_14486_`` (INVx2), the rest of the data path
     - 11.4, 65.8, 570.2
     - 13.2, 70.1, 572.5
     - +1.8, +4.3, +2.2
   * - data arrival
     - 1067.9
     - 1081.9
     - +14.0
   * - capture clock at ``high_ii[13]``
     - 265.0
     - 246.5
     - -18.5
   * - pessimism removed, setup
     - 15.51, 19.01
     - 15.27, 19.05
     - -0.3
   * - slack
     - +55.65
     - +22.84
     - -32.8

The capture clock is the larger part. In r10 the clock root net
(``clock_root_net``) runs 142 um of its 249 um on M3 and M4, where its global
route guides already were, while r14 has it almost entirely on M5 and M6 as
``flow/global_route.tcl`` asks. The r14 net is lighter and less
resistive (33.4 fF and 4.3 kOhm of segments against 37.8 fF and 5.6 kOhm), so
the wire to ``clock_branch_3_3``, which feeds gain lane 5's product gate,
takes 15.8 ps instead of 27.2 ps and the branch buffer 5.1 ps less with the
sharper edge. The launch side gained only 3.7 ps, so the skew in favour of
this path shrank by 14.8 ps. The data part is the output net of
``sample[21]``: the same two loads, but routed with 2.1 fF more (12.1 against
10.0 fF in the SPEF), which slows the register by 9.4 ps and the inverter
after it by 4.3 ps.

The 21.6 ps between the two worst paths are this loss of 32.8 ps less the
11.3 ps by which ``sample[21]`` led ``sample[18]`` in r10. They were not lost
to placement, sizing, Vt or the tree's buffers. r10 had them from a slower root net that clocked gain lane 5 late,
and r14 routed the tree as intended. The two runs differ in 4,116 hold
buffers (6,556 against 2,440) and in the scan chain order, which gives global
routing other congestion. Which one moved the root net was not isolated. For
the grade this means that the r10 to r14 row and the clock lever of the
budget are the same time, and it can be had back on purpose as a later clock
at lane 5's product gate.

By class, ``make triage`` on the two layouts at 889 ps differs most in gain
stage 1: lane 5 from +44.4 to +22.8 ps, lane 1 from +112.0 to +85.2 ps and
lane 6 from +93.4 to +68.2 ps, while the other five lanes moved by less than
4 ps. Which branches feed lanes 1 and 6 was not traced.

r10 itself: the layout kept as ``flow_r10`` beside the release build was built
on Dec 21, and its sign-off figures equal r10's record (setup +44.368 ps, wire
length 266,035 um, power 97.821 mW). r10 was rebuilt from commit 8c19af1 in a
clean clone with an empty ``HOME`` (``make finish``, 8 threads, 31 minutes).
Its ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``,
``6_final.def`` and ``6_final.v`` equal that layout's byte for byte, its SPEF
differs only in the date line, the synthesized netlist only in the source
paths of its attributes, and ``strmcmp`` finds no difference between the two
GDS files. The comparison above is therefore against r10 exactly.

Not checked
-----------

* Shift in the project's scripts. OpenSTA leaves the registers behind clock
  gates whose enable is held at 1 untimed, so the triage times 6,696 shift
  endpoints against 11,891 in func. The shift figures above are sign-off's,
  which times them.
* Hold after any lever. The SLVT figures are setup at SS only, and neither
  the clock nor the placement lever was tried on a layout.
* TT in the triage (sign-off gives +136.0 ps in func at TT).
* Macro reads and writes rest on the typical-only SRAM views, derated by 10%,
  and are estimates.
* The cause of the different global route of the root net between r10 and r14.
