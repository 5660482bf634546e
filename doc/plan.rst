Brazos-SWM plan
===============

Brazos-SWM is the sub-channel time-space-time switch matrix of a transparent
satellite payload processor. It switches 64 slots between 8 input and 8 output
sample streams in three stages. An input time stage stores each input frame in
slot order and reads it back through the map, an 8x8 crossbar moves one sample
per input and output each cycle, and an output time stage stores the switched
frame in internal-slot order and reads it back through the map. Every output
slot then gets a complex gain. The block is one flat level, ``brazos_swm``, on
ASAP7 at 1.125 GHz (889 ps). The port and register behaviour is specified in
the interface document. This document gives the structure behind it, the
derived sizes, and the floorplan and clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - contents
   * - ``brazos_swm``
     - top
     - port registers, unit wiring, scan ports
   * - ``swm_pkg``
     - package
     - sizes, stage counts and the offsets derived from them
   * - ``swm_frame_timer``
     - 1
     - frame lock, slot counter, acceptance, alignment errors, frame bits
   * - ``swm_in_bank``
     - 8
     - input register, input time-stage bank and its read register
   * - ``swm_xbar``
     - 1
     - 8x8 crossbar of 24 bits, two clock-gated stages, multicast
   * - ``swm_out_bank``
     - 8
     - output time-stage bank, its write and read registers
   * - ``swm_gain``
     - 8
     - complex multiply, rounding and saturation, output register
   * - ``swm_map``
     - 1
     - map pages, page pointers, swap, staging word, host commands, map
       distribution pipeline
   * - ``swm_apb``
     - 1
     - APB slave, four-phase handshake into clk_core, core register port
   * - ``swm_ram_64x64_1r1w``
     - 16
     - wrapper of ``fakeregfile_64x64``
   * - ``swm_ram_64x256_1rw``
     - 2
     - wrapper of ``fakeram7_64x256``
   * - ``swm_ram_64x21_1rw``
     - 2
     - wrapper of ``fakeram7_64x21``
   * - ``swm_sync``
     - 2, 3 in releases 1.0.1 to 3.0.2
     - two-flop synchronizer (request into clk_core, acknowledge into pclk,
       and the APB side's view of the core reset into clk_core)
   * - ``swm_reset_sync``
     - 3
     - reset synchronizer and two plain flops (core, APB, core reset into pclk)
   * - ``swm_clock_gate``
     - 56
     - ICG cell, test enable on ``scan_en``, one per lane and gated stage
   * - ``swm_clock_mux``
     - 1
     - APB clock select on ``scan_mode``

Pipeline and latency
--------------------

Everything runs from one free-running slot counter in ``swm_frame_timer``. The
counter gives the slot of the sample held in the input register, so each stage
finds its own slot and page at a fixed offset from it. The offsets are computed
in ``swm_pkg`` from the stage counts and never typed as constants.

.. list-table::
   :header-rows: 1

   * - stage count
     - symbol
     - value
   * - input register to input bank write
     - a
     - 1
   * - map read to input bank read
     - L
     - 3 (map macro, map read register, distribution register)
   * - input bank read to output bank write
     - D
     - 4 (read register, crossbar stage, crossbar output register, write)
   * - output bank read to output register
     - G
     - 4 (read register, two gain stages, output register)

.. list-table:: Edges for frame n, with T the edge that samples its slot 0
   :header-rows: 1

   * - step
     - edge
   * - input register samples slot s
     - T + s
   * - input bank write of slot s
     - T + s + a
   * - map read of word t
     - T + 64 + a + t - L
   * - input bank read of internal slot t
     - T + 64 + a + t
   * - read register, crossbar stage, crossbar output register
     - + 1, + 2, + 3
   * - output bank write of internal slot t
     - T + 64 + a + t + D
   * - output bank read of output slot u
     - T + 128 + b + u, with b = a + D
   * - read register, gain stage 1, gain stage 2, output register
     - + 1 to + G
   * - output slot u driven on ``out_data``
     - T + 128 + b + G + u

With a = 1, L = 3, D = 4 and G = 4 the map of word t is read at T + 62 + t and
the latency is 128 + 1 + 4 + 4 = 137 cycles, within the specification's 128 + 14.
Input-stage read to output-stage write is D = 4 cycles for every bank pair
against the 5 allowed. The reserve covers one more crossbar stage (D = 5) and up
to three more gain stages. Spending it moves every offset with it, because all
of them are derived.

Both stores run with no slack between the last write of a page and its first
read. Frame n's slot 63 is written to the input bank at T + 64 and read, at the
earliest, at T + 65, while frame n + 2 writes that page again from T + 129, one
edge after the last read at T + 128. The output banks have the same margins
shifted by D.

The output half of a map word is read with the input half and delayed by D
cycles in the distribution pipeline, so it serves the output frame that is one
frame older. The gain fields trail by two more cycles, to meet their sample at
the first gain stage, two edges after the bank read.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - organisation
   * - input time stage
     - ``fakeregfile_64x64`` (1R1W)
     - 8
     - 8.36 x 28.0
     - two pages of 32 words, two samples a word, written through the mask
   * - output time stage
     - ``fakeregfile_64x64`` (1R1W)
     - 8
     - 8.36 x 28.0
     - same, written in internal-slot order
   * - map, bits 255:0
     - ``fakeram7_64x256`` (1RW)
     - 2
     - 33.25 x 46.8
     - one word per slot, one macro per page
   * - map, bits 276:256
     - ``fakeram7_64x21`` (1RW)
     - 2
     - 5.51 x 11.2
     - read and written with its 64x256 as one 277-bit word

A sample bank word holds slot ``2w`` in bits 23:0 and slot ``2w + 1`` in bits
55:32, at word ``{page, slot[5:1]}``. The write drives the sample on both halves
and masks the other one. Bits 31:24 and 63:56 are never written and are masked
off. The read register picks the half with the slot's low bit.

The macro area is 6,981 um2 with 36 clock pins (two per 64x64). The kit's
simulation models have the wrong ports (fakeregfile) or OR new data into the
old, so the testbench uses the project's own models in ``tb/models``.

Map control
-----------

Both pages are read every cycle while a swap is pending, and only the active
page otherwise. The input half is taken from the page of the input-half pointer
and the output half from the page of the output-half pointer. When no swap is
pending both pointers are equal, so the shadow page is free for the host's
single-cycle write or two-cycle read.

The swap state has three steps: idle, pending for the input half, and pending
for the output half. The input-half pointer turns over at the slot-0 map read
after the core accepts the command, and the output-half pointer at the next
one. The map loaded flag is set with the input-half pointer, and the frame's
loaded bit is sampled at that same read.

The staging word (277 flip-flops, no reset) and the slot index sit beside the
map macros. The host commands and the status bits reach the core registers
through the core register port of ``swm_apb``.

Gain lanes
----------

Each lane takes the 24-bit sample of its output bank and the two W-bit
coefficients of the slot. Gain stage 1 forms eight partial products, each
coefficient split into a signed upper part of W - W/2 bits and an unsigned
lower part of W/2 bits. Gain stage 2 adds them, shifted into place, into the
real and imaginary sums with the rounding constant, and the output register
shifts and saturates. The data registers of the lane are
clock-gated on the valid of the sample entering each stage, and the valid and
frame-start bits stay on the free clock with a reset.

Size
----

The eight gain lanes dominate. The first synthesis at W = 8 gave 36,607 cells
and 41,958 placed cells, of which 4,558 were scan-in ties that chain stitching
removes. W = 9 adds about 800 cells to each lane and widens the map pipeline,
and came to 43,352 cells after synthesis and 48,171 placed (4,606 ties), so W
is 9, the width nearest the planned 50,000 placed cells. Each 12 x 9 product is
formed as a signed upper and an unsigned lower partial product, which keeps the
first gain stage inside the cycle. The counts are estimates until the layout
is routed.

Clocks, resets and crossings
----------------------------

``clk_core`` runs the datapath, the map and the core registers. ``pclk`` runs
the APB slave, and the two are asynchronous. Each APB transfer to a core
register crosses once, as a four-phase request and acknowledge through
``swm_sync``, with the address, write flag and data held in pclk flops while the
request is high, and the response held in clk_core flops while the acknowledge
is high. The held buses are therefore qualified by the synchronized request or
acknowledge, and the static timing bounds each crossing path with a maximum
delay of 889 ps.

A short core reset is over in the core before the APB side sees it, because
the core reset reaches pclk through its own synchronizer and two plain flops.
From releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 3.0.1 on, the APB side's view of
the core reset goes back into clk_core through a third ``swm_sync``, and after
its reset the core serves no request until it has seen that view and then the
request low. In releases 1.0.2, 1.1.2, 2.0.2, 2.1.2 and 3.0.2 the view is
``core_in_reset`` while the first plain flop of ``u_core_rst_pclk_sync`` still
shows the reset, so it ends one pclk edge before ``core_in_reset`` does, and
the core takes it only when it is high at two clk_core edges in a row. A
request that the APB side raised before it saw the reset therefore never acts
in the core, even when a second short reset follows the first at once
(Releases 1.0.2 to 3.0.2 below).

Each reset passes through ``swm_reset_sync``: two flops with an asynchronous
clear that release after two edges, then two plain flops on the same clock.
Every synchronous reset of the domain comes from the second plain flop. The
plain flops remove the asynchronous fall from the functional logic, so no
register enters reset one edge before another. The three synchronizers are the
only flops with an asynchronous clear and stay out of the scan chains, because
no ASAP7 scan flop has one.

Clock gates (``swm_clock_gate``, on the kit's ``ICGx1`` cell) serve only data
registers, one gate per lane and stage: the read register of each input lane,
the crossbar stage and the crossbar output register (the output bank's write
register) of each output lane, and the read register, the two gain stages and
the output register of each gain lane. Valid, frame-start and
every register with a reset stay on the free clock, so a closed gate can never
hold a stale ``out_valid`` or keep a register out of reset.

In ``shift`` mode ``scan_mode`` selects ``clk_core`` for the APB domain through
``swm_clock_mux`` and takes the reset ports around the synchronizers, so that
every scan flop is on one clock.

Floorplan
---------

The data flows from west to east. The core is sized at synthesis so that
standard cells (flops counted at the size of their scan twins) and macros fill
52% of it, at 1.4 to 1, wide. The planned figures (about 5,500 um2 of cells and
6,980 um2 of macros) gave a core near 185 x 131 um. At COEF_WIDTH = 9 synthesis
gives 12,595 um2 with the scan flops, so the core is 184.518 x 131.760 um
(24,312 um2) inside a die of 186.678 x 133.920 um, and the bands came out at
45.8, 82.8 and 55.9 um. The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - band (from the west)
     - width (um)
     - contents
   * - input
     - 46
     - input pins in port order, port 0 north; a 14 um capture strip; the 8
       input banks in two columns of four, pin edges facing a 15 um channel that
       holds the read registers and the hold buffers of the bank pins
   * - centre, south
     - 81
     - the two 64x256 side by side, pin edges facing a 14 um channel between
       them, each 64x21 north of its 64x256 facing the same channel; page
       select, map read register and staging word in the channel; APB, frame
       timing and reset synchronizers at its south mouth
   * - centre, north
     - 81
     - the 8 output banks in two rows of four in port order, each pair facing a
       14 um channel with its crossbar lane muxes, write and read registers
   * - gain
     - 58
     - the 8 gain lanes, lane k at the height of output port k, output
       registers at the east pins

The input band needs 14 + 8.36 + 15 + 8.36 = 45.7 um, because a strip narrower
than 14 um gets no tap rows. Gaps narrower than that stay routing channels under
a placement blockage. Inputs are on the west edge and outputs on the east, both
in port order. APB, scan, ``rst_core_n``, ``presetn`` and ``pclk`` are on the
south edge, and ``clk_core`` sits at the southwest corner, where the chip's
clock spine taps this tile.

Signals use M1 to M7. The supply has followpin rails on M1 and M2, straps on M5
(5.4 um pitch), M6 (5.4 um) and M7 (10.8 um), and a mesh on M8 and M9 at
10.8 um that carries the block's supply pins on M9.

The floorplan is generated. ``flow/floorplan.py`` reads the strip and channel
widths, the macro groups and their orientations, the pin order and the track
pitches from ``flow/floorplan.toml``, takes the outline from
``flow/outline.tcl``, the macro sizes from the platform's LEFs and the bus
widths from the RTL top, and writes ``flow/floorplan_generated.tcl``. That file
holds one ``place_macro`` per macro, one blockage per narrow gap in database
units and one ``place_pin`` per pin. The ORFS hook ``flow/floorplan.tcl``
sources it, checks the outline, the macro counts and the pins, and fixes the
macros. Both files are committed, and CI fails when the generated one differs
from a fresh run (``make floorplan-script-check``). A derivative with another
outline or other memories changes ``flow/outline.tcl`` or the macro groups in
``flow/floorplan.toml`` (master, instance name and count), runs ``make
floorplan-script`` and commits the new script with its input. Another
arrangement of the bands needs a change to the generator itself.

Clock tree
----------

The clock enters at the southwest corner while the 16 data macros spread over
the die, so the trunk runs from the pin to the tree's root near the centre on M5
and M6 with a double-width rule, and a balanced tree below it reaches the
registers and the 36 macro clock pins together.

.. list-table:: Clock budget at every corner
   :header-rows: 1

   * - part
     - budget (ps)
   * - trunk, corner pin to root
     - 120
   * - tree below the root
     - 180
   * - reserve
     - 50
   * - insertion delay, the specification's limit
     - 350
   * - skew, SRAM clock pins included, the specification's limit
     - 80

Insertion delay is the arrival of the rising edge of ``clk_core`` at a
register or SRAM clock pin, counted from the clock port, and skew is the spread
of those arrivals over all of the pins: the latest less the earliest. Each
arrival is taken midway between the early and the late arrival of the timing
analysis, so that the 5% derates, which are a margin of the analysis rather
than a property of the tree, cancel. Both limits hold in each mode. In
``shift``, ``clk_core`` also reaches the APB registers and the reset
synchronizers through the APB clock mux, so that mode has 84 more pins, and
the mux's two cells make them the latest unless the mux joins the tree one
stage higher than a clock gate. ``tests/clock`` measures both figures in both
modes at SS, TT and FF with the extracted parasitics. Its shift-mode skew
equals sign-off's ``clock_skew`` figure on runs r07 and r09 (82.8 and
89.2 ps).

The mux's tap differs between the releases. In 1.0, 1.1 and 2.0 the mux's
``clk_core`` input hangs on the root net, beside the top branches, and on
2.0's layout its 84 pins come 34.6 ps after every other register at SS
(98.6 ps of skew in ``shift``, run r26). In 2.1 it hangs on the trunk net
above the root buffer, ``clock_trunk_1_net``, at the trunk's M5-M6 corner
next to the trunk buffer's output, by a segment of 57.8 um on M4 to M6 (run
r29): the 84 pins then come within the other registers' spread, and the skew
in ``shift`` is 64.0, 54.8 and 54.8 ps at SS, TT and FF.

Timing budget
-------------

The block is one flat level, so the sign-off timing of ``brazos_swm`` is
already flat and there is no separate flat-timing step.

At SS (0.63 V, 100 C) with 5% OCV the cycle leaves 889 - 27 = 862 ps after the
setup uncertainty. The longest planned stages are the macro reads (about 240 ps
clock-to-output, derated, then a half or page select into a register) and the
12 x W multiply of gain stage 1. Sample inputs arrive 356 ps into the cycle and
go straight into the input registers and the slot counter. Sample outputs leave
from the output registers with 400 ps of the cycle taken outside.

The flow times the ``func`` mode, with ``scan_en`` left free so that repair
also sees the shift paths between scan flops. Two kinds of shift path are not
in that mode: in ``shift`` the APB registers run on ``clk_core`` through the
clock mux, later than the mean register arrival that the port budgets count
from, and ``presetn`` and ``rst_core_n`` reach registers around the
synchronizers. After the tree, ``flow/shift_hold.tcl`` therefore reads the
database with the shift constraints alone and repairs hold there.

Hold is repaired in three places. The tree step and global routing repair it
on estimated parasitics with ``HOLD_SLACK_MARGIN``, the shift step with
``SWM_SHIFT_HOLD_MARGIN``, and after detailed routing ``flow/hold_eco.tcl``
extracts the routed database and repairs what is left to
``SWM_ECO_HOLD_MARGIN``. A margin only has to cover what an endpoint loses
between the tree step's estimate and the extraction, and only for endpoints
that the estimate puts near the margin. ``make hold-classes`` measures that
loss for every endpoint at FF. On r10 (runs/r12), endpoints estimated under
30 ps lost at most 10.4 ps in ``func`` and 12.3 ps in ``shift``, where the
worst was an APB register's scan input behind the APB clock mux. The margins
are therefore 11 ps and 13 ps. The flow's extraction reads the same worst hold
as sign-off's (+11.92 against +11.9 ps on r10), so the ECO repairs to 0 ps.
The ECO times ``func`` with ``scan_en`` free, as the flow does, so the
shift-only paths rely on the shift step's margin.

With the lower margins more endpoints sit near the margin, and on the release
layout (r14) those estimated under 30 ps lost up to 20 ps, so the margin alone
does not close hold. Routing left every endpoint above 0 there (+1.26 ps at
FF), and the ECO had nothing to mend. When it does mend, it routes the whole
design again from the guides in the router's session. The ECO extracts a saved
copy of the routed database in a session of its own, because extraction
rewrites the wires of the database that it reads, and a layout written after
it fails sign-off's routing and LVS checks (runs/r16). The repair path has not
run since that change.

The scan chains are stitched on the global placement, before there is a
tree. Once the tree is built, ``flow/scan_restitch.tcl`` orders each chain by
leaf net, keeping its flops, so that most shift paths join two flops on the
same leaf and carry no skew between branches (1,755 leaf changes along the
chains before, 399 after).

Power and IR drop
-----------------

The macros count with exactly 3 mW per 64x64, 5 mW per 64x256 and 1 mW per
64x21 at full rate, 60 mW in all, and the standard cells with the activity of
the testbench's sustained workload. The static IR drop budget is 2% of the
supply per rail, which at 0.7 V is 14 mV on VDD and 14 mV on VSS.

Known risks, as built
---------------------

Four risks follow from this floorplan. The clock enters at one corner while
the 16 data macros spread over the die. The trunk and the crossbar need the
same channels between the macro columns. Every cycle the crossbar moves 192
bits from the input banks to the output banks, and the map word fans out
from two macros to all sixteen banks and the gain lanes. Finally, the
read-to-write bound must hold for the farthest bank pair as for the nearest.
Each risk is given here as measured on the routed layout of run r14, the
release layout.

The figures come from three targets, which renew this section on a later
layout: ``make known-risks`` times the final database with its SPEF at SS and
at FF (``tests/layout/known_risks.tcl``, reports in ``build/risks``), ``make
congestion`` reads the usage per gcell that global route stored in
``5_1_grt.odb`` (``tests/layout/congestion.tcl``), and ``make pictures`` draws
the three pictures below. Slack is setup at SS and hold at FF in ``func``.
Paths that start or end at an SRAM macro rest on the typical-only SRAM views
and are estimates.

.. figure:: risks_units.png
   :width: 100%

   Cells by unit over the macros (run r14). Repair and hold buffers are
   drawn in the unit of the cell that drives them.

Clock from the corner
~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the southwest corner, and two trunk buffers carry it
to the root near the middle of the die. The farthest pins are the read clock of output
bank 3, 249.8 um from the clock pin, and an output register of gain lane 0 at
310.2 um. Neither is the latest pin, so distance is not what sets the
insertion delay.

.. list-table:: Arrival of the rising edge of clk_core
   :header-rows: 1

   * - corner
     - SRAM clock pins (36)
     - farthest SRAM pin
     - registers (4,534)
     - farthest register
     - insertion and skew
   * - SS
     - 274.6 to 298.5 ps
     - 296.2 ps
     - 255.5 to 305.0 ps
     - 271.1 ps
     - 305.0 and 49.5 ps
   * - FF
     - 173.6 to 195.1 ps
     - 191.0 ps
     - 162.7 to 195.8 ps
     - 177.4 ps
     - 195.8 and 33.1 ps

Both figures are within the 350 ps and 80 ps allowed. The trunk nets carry the
``clock_trunk`` rule, which doubles the width on M6 and M7 (0.064 um) and the
spacing on M2 to M7. The levels below the root have the default rule.

.. list-table:: Clock wires in um, from the routed database
   :header-rows: 1

   * - level
     - nets
     - M2 and M3
     - M4
     - M5
     - M6
     - M7
   * - trunk
     - 3
     - 0
     - 0
     - 65 at 0.024 um
     - 88 at 0.064 um
     - 0
   * - root
     - 1
     - 1
     - 0
     - 114
     - 133
     - 0
   * - branch levels 3, 2, 1
     - 52
     - 48
     - 108
     - 1,379
     - 1,172
     - 0
   * - leaves and gated leaves
     - 391
     - 5,604
     - 224
     - 393
     - 782
     - 0

.. figure:: risks_clock.png
   :width: 100%

   Clock buffers and wires by level (run r14). Gated nets are those driven by
   a clock gate, a gate buffer or the APB clock mux.

Channels shared by the crossbar and the trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel boxes are taken from the macro placement, and each figure is the
mean usage of the gcells centred in the box, as a share of capacity. No gcell
of the layout is over capacity. The map channel is the fullest, with a third
of its gcells at 90% or more on M3 and M5. The two crossbar channels stay at
or below the core's mean on every layer but M6, where the east channel reads
55%. Over the macros and at their edges the blocked
layers count as full, which raises the core's mean on M2 to M4.

.. list-table:: Global-route usage, mean per gcell
   :header-rows: 1

   * - channel
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - input channel (read registers)
     - 53%
     - 54%
     - 35%
     - 41%
     - 48%
     - 43%
   * - crossbar, lanes 0, 1, 4 and 5
     - 57%
     - 51%
     - 32%
     - 37%
     - 49%
     - 39%
   * - crossbar, lanes 2, 3, 6 and 7
     - 61%
     - 56%
     - 36%
     - 36%
     - 55%
     - 41%
   * - strip between the output bank pairs
     - 63%
     - 51%
     - 32%
     - 33%
     - 52%
     - 38%
   * - map channel
     - 68%
     - 81%
     - 58%
     - 74%
     - 59%
     - 69%
   * - whole core
     - 71%
     - 63%
     - 54%
     - 48%
     - 50%
     - 41%

The 72 crossbar path groups (each input bank's read register to each lane
select, and each lane select to its output register) have 414.7 to 727.5 ps
of setup slack. The worst is input bank 1 to lane 0, 25.1 um long, at
+414.7 ps.

.. figure:: risks_congestion.png
   :width: 100%

   Global-route usage per gcell, the fuller of the two directions over all
   layers, with the channels outlined (run r14).

Map word fan-out
~~~~~~~~~~~~~~~~

248 bits of the last map registers drive the read addresses of the sixteen
banks, the eight lane selects and the coefficients of the eight gain lanes.
The other 16 bits of the word are the slot's low bit, which goes to each read
register's half select. The placer puts each last register near its
destination, so the distance is covered by the register to register hop before
it. The table counts the buffers (BUF and HB cells) of the worst setup path of each
step.

.. list-table:: Map word to the nearest and farthest destinations
   :header-rows: 1

   * - destination
     - from the map
     - hop: buffers, setup, hold
     - to the pins: buffers, setup, hold
   * - input bank 0 address, farthest bank
     - 158.7 um
     - 0, +651.2, +27.8 ps
     - 4, +527.3, +10.8 ps
   * - input bank 7 address, nearest bank
     - 56.8 um
     - 0, +707.8, +22.9 ps
     - 3, +610.3, +14.9 ps
   * - gain lane 2, farthest lane
     - 161.6 um
     - 1, +618.5, +12.7 ps
     - 1, +91.1, +50.5 ps
   * - gain lane 4, nearest lane
     - 73.0 um
     - 1, +697.5, +7.0 ps
     - 1, +99.4, +50.2 ps

The bank address paths end at SRAM pins and are estimates. The gain lanes have
the least slack of the map word, +85.2 ps at worst (lane 1), because their
paths pass the partial-product logic of gain stage 1, which is the same for
the farthest and the nearest lane. The lane selects have +168.9 to +344.9 ps.
The macro read into the map read register has +406.8 ps (an estimate).

Read to write for every bank pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Walking back from each output bank's write data through the netlist gives 4
cycles (D = 4) for all 64 bank pairs, within the 5 allowed. The nearest pair
is input bank 1 to output bank 0 (13.0 um between macro centres), and the
farthest input bank 6 to output bank 3 (207.4 um).

.. list-table:: Slack of each pipeline stage, setup at SS and hold at FF
   :header-rows: 1

   * - stage
     - nearest pair
     - farthest pair
   * - bank read into the read register (estimate)
     - +495.7, +206.7 ps
     - +409.6, +217.7 ps
   * - read register to lane select
     - +414.7, +96.4 ps
     - +458.4, +102.3 ps
   * - lane select to crossbar output register
     - +695.5, +10.2 ps
     - +689.9, +13.8 ps
   * - output register to bank write (estimate)
     - +527.7, +11.7 ps
     - +514.4, +1.3 ps

Every stage of the farthest pair has more than 400 ps of setup slack, so the
distance needs no further stage, and the reserve of D = 5 stays unspent.

Release 1.1, the SWAPS register by ECO
--------------------------------------

Release 1.1 adds ``SWAPS`` (doc/interface.rst, Swap count) to the routed
layout of release 1.0 without a new placement or routing. ``rtl/``, ``tb/``,
``constraints/`` and ``flow/`` stay as they are at release 1.0, so ``make``
still rebuilds its database, and ``make eco-release-check`` compares them
with the list in ``eco/release_1_0.sha256``. The change is the patch
``eco/swaps.patch``, which ``make eco-sources`` applies to a copy in
``build/eco/src`` for the bench, the equivalence checks and synthesis.

Only the difference enters the layout. ``eco/swaps_patch.v`` holds it as a
small netlist in terms of the flops that the layout already has: the count
and its incrementer, the completion term, the decode of index 8, the OR into
the low 8 bits of the core read data, and the APB decode that now starts a
core transfer for a read of 0x020. The completion term is formed again from the
flops it depends on (the swap state, the frame timer's slot count and lock,
port 0's valid and start, and the held command), since the state machine's
own next-state logic ends too late in the cycle to take the incrementer: a
first version built on it missed setup by 114 ps at SS. A phase change comes
from port 0 at the end of its input budget, so the next count is formed for
both of its values and the phase change selects between them in the last
stage, which the mapper keeps as a module of its own. Placement estimates put
the count's paths off the 10 worst at SS, against 50 ps short when the
mapper was free to put the phase change first. A read of
0x020 returned 0 on the core side in release 1.0, so the read mux is an OR at
the D pins of ``response_data[7:0]``, and the APB change gates the D pins of
``apb_pready``, ``apb_pslverr`` and ``request``. ``equiv`` then proves the
patched layout against the resynthesized patched RTL.

``eco/swaps_eco.tcl`` adds the cells next to the flops they join and
legalizes them with every start cell locked. Filler and decap cells give way:
every one leaves before legalization and goes back to its place unless a new
cell now covers it, and the gaps left beside the new cells get fill of their
own (``ECO_FILLER_*``). ``[frozen]`` does not count fill, so its placement item
sees only the start cells, which keep their places. The eight count flops
go into the chain of the nearest scan flop, and each joins the nearest
ungated ``clk_core`` leaf that stays within the tree's leaf rule (24 flops
within 25 um). Leaves below a clock gate or the APB clock mux are never
candidates, since the count must step while unlocked and the APB clock is
pclk in ``func``. ``eco/incremental.tcl`` records every net's pins before the
edits, and afterwards destroys the wires of the nets whose pins changed and
routes them again, leaving every other wire in place. ``eco/timing_repair.tcl``
then extracts a saved copy in a session of its own, repairs setup and hold in
one mode per session with the same incremental routing, and writes its input
back unchanged when nothing is under the margins.

The ECO's targets were sized from the change before it was routed:

.. list-table:: Targets of the ECO
   :header-rows: 1

   * - figure
     - bound
     - sizing
   * - ``cells_moved``, ``cells_removed``
     - 0
     - no start cell moves or goes (fill is not counted)
   * - ``cells_added``
     - 184
     - 120 patch cells and 8 count flops, and up to two repair buffers for
       each of the 28 endpoints that the change creates or rewires (the D pins
       of the 8 count flops, 8 read data flops and 3 APB flops, and 9 scan
       inputs)
   * - ``nets_rerouted``
     - 250
     - the 59 start nets whose pins the edit changes, one net for each
       repair buffer, and as many again for neighbours that the router moves
       in the same regions

Release 2.0, the 1.2 GHz grade
------------------------------

The grade is release 1.1 closed at an 833 ps ``clk_core``, in the same tile
and with the same 137-cycle latency. Its sources are a copy, as for 1.1:
``make grade-sources`` copies release 1.1's patched copy to
``build/grade/src`` and applies ``grade/grade.patch`` (the clock in the
design file and the select-last form below). Its functional SDC is written
from 1.x's by ``grade/period_sdc.py`` (``make grade-sdc``) with the clock and
the three crossing and reset bounds at 833 ps. Its shift SDC is a copy of
1.x's with a header of its own, since shift runs at 5 ns in both.

The latency that the locked bench checks fixes the registers on the sample
path, so the grade can only move logic between them. The budget at 833 ps
follows from the same uncertainty and port delays as 1.x:

.. list-table:: Budget at 833 ps
   :header-rows: 1

   * - item
     - 889 ps
     - 833 ps
   * - register to register at SS, before OCV (period less 27 ps)
     - 862 ps
     - 806 ps
   * - input port to register (less 356 ps and 27 ps)
     - 506 ps
     - 450 ps
   * - register to output port (less 400 ps and 27 ps)
     - 462 ps
     - 406 ps
   * - skew at the port registers, 5% of the period
     - 44.45 ps
     - 41.65 ps

Timed at 833 ps, release 1.1's layout misses on 7 endpoints, all in gain
stage 1 of lane 5 (-33.2 ps), and the next classes are port 0's frame logic
(+8.0 ps) and the output bank writes (+25.8 ps, estimate), as runs/r21 gives
in full. ``MAP_LEAD`` stays 3, because the map read edge is seen at the ports
(doc/design_review.rst, G2).

The grade as built
~~~~~~~~~~~~~~~~~~

The grade has its own flow configuration, ``grade/config.mk``, which is
release 1.0's (``flow/config.mk``) with the grade's copy, its SDCs of both
modes and two steps of its own, in the variant ``grade``:

- The RTL (``grade/grade.patch``) forms the next swap state, page pointers,
  map-loaded flag and ``SWAPS`` count for both values of the phase change,
  folds the reset in, and selects with the phase change last, in the module
  ``swm_select_last``, which synthesis keeps (``grade/synth_keep.tcl``).
  ``grade/tests/map_equiv.py`` proves the grade's map equal to release 1.1's,
  flop for flop. Nothing else in the RTL changed.
- After global placement, ``grade/place_levers.tcl`` moves every register
  whose loads all lie in one gain lane beside that lane (the 192 output bank
  read registers and the 144 flops of the map's last coefficient stage,
  found by their loads), and moves port 0's 22 frame flops half way to its
  pins. The long wires then fall on the macro reads and on the coefficient
  pipeline, which have the room.

The clock tree is release 1.0's. ``grade/clock_tree.tcl``, which builds it
and then feeds the APB clock mux from the trunk ahead of the root buffer, was
tried in run r27 (``GRADE_CLOCK_TREE=1``) and is not in the grade's flow, nor
is the grade's ECO stage (``make grade-eco``) in the release path: sign-off
and the views of 2.0 read the flow's final database. Release 2.1 feeds the
mux from the trunk by a metal-only ECO instead (below).

The levers of r21 that were not needed stayed unused: no later clock on a
product gate, no SLVT beyond what repair chose, and no coefficient recoding.
Placed timing went from -68.0 ps (r24, release 1.1's RTL) to -3.9 ps (r26),
and the routed layout meets setup at SS with no ECO (runs r24 to r27).

Read to write at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

On the grade's layout the bank-pair probe and ``make known-risks`` give
D = 4 for all 64 pairs, within the 5 allowed. The farthest pair is again input
bank 6 to output bank 3, 207.4 um apart (the macros did not move), and its
four stages keep their room at 833 ps (run r26, ``make grade-final-scripts``):

.. list-table:: Farthest pair at 833 ps, setup at SS and hold at FF
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - bank read into the read register (estimate)
     - +359.3 ps
     - +214.2 ps
   * - read register to lane select
     - +421.4 ps
     - +79.5 ps
   * - lane select to crossbar output register
     - +664.6 ps
     - +16.4 ps
   * - output register to bank write (estimate)
     - +459.7 ps
     - +14.3 ps

The measured latency of the farthest pair is therefore 4 cycles, 3.33 ns at
833 ps, as for the nearest, and the reserve of D = 5 stays unspent.

Release 2.1, the APB clock mux fed from the trunk
-------------------------------------------------

Release 2.0's layout leaves one target of the specification open: in
``shift`` at SS the APB registers and reset synchronizers take ``clk_core``
through the clock mux 34.6 ps after every other register, and the skew is
98.6 ps against 80 ps. Release 2.1 closes it with one change of wiring on
2.0's final database, so that 2.0 keeps rebuilding as it is and nothing else
is placed or routed again.

``make grade-mux`` runs ``grade/mux_eco/eco_wire.py`` on 2.0's
``6_final.odb`` and finishes the result (extraction and GDS) in the variant
``grade_mux``. The script finds the mux pin, the root net and the trunk net
by query (``grade/mux_eco/find.py``), moves the root net's landing on the pin
(its vias and short wires on M1 to M4) to the trunk net whole, removes the
rest of the root net's stub to the pin up to its branch point, draws the new
segment on free tracks from the landing to the trunk's nearest shape, and
moves the pin. No router runs, so no other net, and no other clock net, is
touched; the segment keeps the technology's spacing, line-end and cut rules
to every other shape, and sign-off's ``routing``, DRC and LVS check it.

The tap and the stub's form were chosen by timing in memory on 2.0's
database before anything was drawn (``make grade-mux-measure``, run r29): the
pin moved in a copy of the netlist and of the SPEF, the segment estimated.
The driver end of the trunk net adds the least to the tree (2 to 5 ps at the
sinks, against 11 to 14 ps at the root end, where the new load hangs behind
the trunk's whole resistance), and removing the 7.9 fF stub gives hold in
both modes without spreading the top branches. The hold that moves against
the change is on the paths from the 84 pins into the core in ``shift``,
whose launch now leaves the tree above the root buffer: the request
synchronizer's first stage keeps +4.1 ps at FF.

.. list-table:: The ECO, sized before the run and as run (r29)
   :header-rows: 1

   * - figure
     - goal
     - release 2.1
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - nets whose wires change
     - at most 2
     - 2: ``clock_root_net`` (landing and stub, 62 shapes), ``clock_trunk_1_net``
       (landing and segment, 27 shapes)
   * - new segment
     - free tracks, preferred directions
     - M4 2.6 um, M5 17.9 um, M6 37.4 um, one M4-M5 and two M5-M6 vias
   * - shift skew at SS
     - at most 80 ps
     - 64.0 ps
   * - hold at FF, func and shift
     - at least 0
     - +1.8 ps and +0.7 ps

Release 2.1 keeps 2.0's function, RTL, bench, cells, scan order, ports,
pins, LEF and pin list. Its views are rebuilt and committed in
``handoff/release_2_1`` (doc/integration.rst, Release 2.1).

Release 3.0, the compact tile
-----------------------------

The payload chip's next floorplan gives each of its four matrices three
quarters of 1.x's area. Release 3.0 is release 1.1's function, ports, edges
and pin order at 1.125 GHz (889 ps) in a tile of at most 18,750 um2. Its
sources are release 1.1's patched copy (``build/eco/src``) with no change, its
constraints are 1.x's of both modes, and its synthesized netlist equals
release 1.1's. D stays 4 and the latency 137 cycles: D = 5 would make the
latency 138 and add a crossbar stage, which the locked bench, ``equiv`` and
``rtl`` reject (doc/design_review.rst, C3). The core's diagonal is 196 um,
and r14's farthest pair covered 207.4 um of pin-to-pin distance with +409 ps
in every stage. On the compact tile the farthest pair (input bank 0 to output
bank 7) is 198.1 um apart by the same measure and keeps +329.2 ps or more of
setup in every stage at SS, with D = 4 for all 64 pairs (run r34, bank-pair
probe and ``make known-risks``).

Outline and densities
~~~~~~~~~~~~~~~~~~~~~

We keep 1.x's margin of 1.08 um and the 1.4:1 shape. A die of 18,750 um2 at
1.4:1 is 161.8 x 115.7 um; 420 rows of 0.27 um give a core 113.4 um tall, and
1.4 times the die's height less the margins, on the site grid, gives
159.624 um. The die is then 161.784 x 115.560 um, 18,695.8 um2. 1.x's outline
rule, run on the compact tile (``compact/outline.tcl`` runs
``flow/outline.tcl`` with these values), counts 12,611.6 um2 of content
(cells from synthesis, flops at their scan size, and 6,980.9 um2 of macros),
so the starting utilization is 69.7% of the 18,101 um2 core. The floorplan
check holds it to the compact tile's own window of 68% to 72%
(``SWM_UTILIZATION_WINDOW`` in ``compact/config.mk``); 52% is 1.x's.

Densities must count the halos (design review C1). With 1.08 um halos the
20 macros cover 8,749 um2, which leaves about 9,350 um2 for 5,631 um2 of
cells, 60% at the start, against 36% of 1.x's free area. Global placement
refuses a target density below that, so the compact tile places at 0.70.

Macro arrangement
~~~~~~~~~~~~~~~~~

Four input banks stacked with their gaps need 118.5 um and 1.x's centre
column about 120 um, so the floorplan is drawn again from the data flow
(``compact/floorplan.toml``, generated by ``compact/floorplan.py`` into
``compact/floorplan_generated.tcl``). The generator reuses 1.x's
(``flow/floorplan.py``) for the outline, snapping, narrow-gap blockages and
pins, and replaces only the arrangement.

.. list-table:: Compact tile, from the south
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - south corridor
     - 4.3
     - routing on every layer under the south row; the APB and scan pins
   * - south row
     - 28
     - from the west: a 14 um strip for ports 6 and 7, input pairs 4-5 and
       6-7, output pairs 4-5 and 6-7, a 16 um strip at the east pins; each
       pair faces its own 14.1 um channel
   * - map band
     - 48.8
     - a 14 um strip for ports 2 to 5, page 0 and page 1 facing a 14.1 um
       channel, both extensions stacked east of page 1 facing east, then the
       gain area, 57 um wide, up to the east pins
   * - north row
     - 28
     - as the south row, ports 0 to 3
   * - north corridor
     - 4.3
     - routing on every layer over the north row

Each input bank sits beside its own port's pins, each output pair's read
side opens on its channel toward the gain area, and the map channel is
central to both stages. The gain lanes, which hold about 70% of the cell
area, take the gain area and the east strips. The corridors along the rows
came from run r32: over a bank only M6 runs east and west, and the clock nets
between the pair channels of a row detoured around it (runs r31 to r33 give
the trials).

.. list-table:: Channels in routing tracks
   :header-rows: 1

   * - channel
     - width
     - tracks
     - carries
   * - bank pair channel
     - 14.1 um
     - 391 on M3, 293 on M5, 220 on M7 (less the straps)
     - two banks' pins (420), their read registers, and 96 of the crossbar's
       192 bits for an input pair
   * - map channel
     - 14.1 um
     - as above, and 731 M6 tracks over page 1
     - both pages' pins, the page select and read register, and the map
       word's 248 distributed bits (Map word fan-out)
   * - corridor
     - 4.3 um
     - 110 on M2, 90 on M4, 67 on M6
     - east-west nets between the pair channels of a row, clock nets among
       them

Pins keep 1.1's edges and order (``[frozen]`` with ``ports`` and
``pin_order`` against release 1.1's final database). On the 113.4 um west
and east edges each port has 14.18 um for its 26 pins, at a pitch of
0.528 um (11 M4 tracks; 1.x had 0.624 um). The 118 south pins keep their
0.384 um pitch and are centred on the map channel, 44.9 um wide; ``clk_core``
stays at the southwest corner. ``make compact-pins-same`` compares the pin
list with 1.1's by edge and order.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The macros keep their own grid, so the cells' current per um2 of free area
rises by 1.67, and 1.x's grid would give about 2.37% on VDD and 2.28% on VSS
(design review C2). The grid (``compact/pdn.tcl``) is designed to hold 1.x's
1.42% and 1.37%, so that the chip keeps the share that doc/integration.rst
gives its grid. M8 and M9 come every 5.4 um at 1.2 um wide and 1.5 um
apart (the deck's spacing above 1 um of width), so each M7 strap meets M8
twice as often. That alone left VSS at 1.503% on the estimate at placement
(run r31), so the standard-cell M5 straps come every 2.7 um and the M7
straps every 5.4 um. The macro grid is 1.x's.

The drop is estimated before routing by ``make compact-ir-estimate``
(``tests/layout/ir_estimate.py``): PSM on the placed database with one fixed
activity and the macros at their specified power, scaled by 1.x's sign-off
drop over PSM on release 1.0's placement.

Clock tree
~~~~~~~~~~

The plan took 2.1's tap, the APB clock mux fed from the trunk, from the
start. On the compact tile's tree that put the APB registers 52 ps ahead of
every other register in ``shift`` at SS (112.9 ps of skew on the global
routes, run r33), because this tree's branches are faster than 2.0's, which
had left them 34.6 ps late on the root net. The compact tile therefore keeps
release 1.0's tree with the mux on the root net (``flow/clock_tree.tcl``),
and the check passes in both modes (59.7 ps at SS, run r34).

Global routing lets the clock nets use M7 as well as M5 and M6, since held to
M5 and M6 the leaf nets' vertical runs overflowed M5 over page 0 (run r31),
and it runs resistance-aware with 0.10 of M6 held back rather than 0.25
(``compact/global_route.tcl``, ``ENABLE_RESISTANCE_AWARE``). Without that the
branch and gate nets detoured around the macros and the skew on the global
routes reached 224 ps (runs r32, r33). The trunk's rule is widened to three
times the minimum width on M6 and M7 in the ECO stage
(``compact/trunk_rule.tcl``): at twice the minimum, a 0.32 um M6 jog of the
trunk broke the deck's M6.W.3 (run r34).

Closure
~~~~~~~

Hold is mended before detailed routing (the tree step and global routing
keep 11 ps), and the flow runs no hold ECO inside detailed routing, since
release 1.0's ``flow/hold_eco.tcl`` routes the whole design again when it
fires. The last misses are mended by ``make compact-eco`` on the routed
database, each session routing only the nets that it touched: hold and
setup in ``func`` and ``shift`` (``eco/hold_repair.tcl``), the trunk rule,
then slew and hold at 3 ps (``grade/eco_repair.tcl``). The scan enable's
tree is buffered by the flow's repair and its slew is checked on the global
routes before detailed routing (``make compact-scan-enable``, 15 ps of
margin).

Releases 1.0.1 to 3.0.1, the core-reset change by ECO
-----------------------------------------------------

Each handed-over release gets one logic change in the core side of
``swm_apb``, made by ECO on its own final database: 1.0.1 on 1.0, 1.1.1 on
1.1, 2.0.1 on 2.0, 2.1.1 on 2.1 and 3.0.1 on 3.0. Without it, a core reset of
the minimum 3 cycles is over about 7 ns after the fall, while the APB side
acts on it only from the third pclk edge after the fall. A transfer that
starts at the first or second pclk edge after the fall raises its request,
the core, already armed again, serves it, and the APB side then ends it with
``apb_pslverr``.

The change carries the APB side's view of the core reset (``core_in_reset``)
into clk_core through a two-flop synchronizer (``u_reset_view_sync``). A flag
(``reset_view_seen``) is cleared by the core reset and set once that view is
seen, and the core arms only when the flag is set and the request is seen
low. The view stays asserted for at least four pclk edges, so the core always
sees it, and the APB side drops the request at the edge at which it acts on
the reset, so a request raised before that edge is seen high until after the
flag is set. The RTL and the bench's ``reset_window`` cases, which run at the
end of the run ``reset_in_command`` since a bench may have twelve runs, are
the patches
``eco/reset/reset_1_0.patch`` (release 1.0's sources) and
``eco/reset/reset_1_1.patch`` (release 1.1's, which the grade shares), which
``make reset-sources`` applies to copies in ``build/reset``. The shared bench
file is left as it is.

``eco/reset/reset_patch.v`` holds the difference as a netlist in terms of the
flops that every layout has: the two synchronizer stages and the flag as new
flops, the core reset and the APB side's view formed again from their
synchronizers' last flops and the reset ports (as the SWAPS change does), and
a new next state for ``armed``, the old one ANDed with the flag or ``armed``
itself, so that only an unarmed core waits. ``eco/reset/reset_eco.tcl`` finds
the flops by their RTL names, adds the 7 cells and 3 flops beside the armed
flop, puts the flops into the nearest chain and the nearest ungated
``clk_core`` leaf, and routes only the nets whose pins changed with the
release's own global-route settings (``eco/incremental.tcl``). Their scan
enable comes from the copy of ``scan_en`` with the fewest loads whose driver
lies within 30 um, since the chain neighbour's copy on 2.0 drove 92 pins and,
routed again with three more, broke the 320 ps slew limit. The flow's last
steps then write the GDS in the variant ``reset_<release>``. There is no
timing stage: the change adds no path near the critical ones, and release
1.1's ``eco/timing_repair.tcl`` stops with EST-0104 once it has something to
repair in the present OpenROAD, so sign-off judges the timing directly.

Release 2.1.1 is release 2.1's wiring change (``grade/mux_eco/eco_wire.py``)
made on 2.0.1's final database, because on 2.1's own database the router
cannot route the hand-drawn trunk segment again (DRT-0255 on
``clock_trunk_1_net``). The script draws the same segment as on 2.0, and
2.1.1's sign-off compares the result with 2.1's final database.

.. list-table:: Targets of the ECO, for every release
   :header-rows: 1

   * - figure
     - bound
     - sizing
   * - ``cells_moved``, ``cells_removed``
     - 0
     - no start cell moves or goes (fill is not counted)
   * - ``cells_added``
     - 16
     - 7 patch cells and 3 flops, and up to 6 repair buffers
   * - ``nets_rerouted``
     - 80
     - about 30 nets whose pins the edit changes or adds, and the neighbours
       that the router moves in the same region


Releases 1.0.2 to 3.0.2, the reset-view change by ECO
-----------------------------------------------------

Each core-reset release gets one more logic change in ``swm_apb``, made by ECO
on its own final database: 1.0.2 on 1.0.1, 1.1.2 on 1.1.1, 2.0.2 on 2.0.1,
2.1.2 on 2.1.1 and 3.0.2 on 3.0.1. In the x.y.1 releases the core waits for
``core_in_reset`` itself. When a second short reset falls in the pclk cycle
before the APB side's view of the first one ends, the first plain flop of
``u_core_rst_pclk_sync`` has already left reset and goes back into it at the
edge at which the second flop leaves it, so ``core_in_reset`` is low for one
pclk cycle. The core is out of its second reset while the first view is still
in ``u_reset_view_sync``, takes it for the view of its new reset and arms, and
then serves the request that a transfer raises in that pclk cycle.

The view is now ``core_in_reset`` ANDed with the first plain flop showing the
reset (``core_first_n``, a new output of ``swm_reset_sync``). It starts with
``core_in_reset`` and ends one pclk edge earlier, when the first plain flop
leaves reset. A second reset that clears the release flops after that edge
finds the view already low, and it has reached ``reset_view`` three clk_core
cycles after the fall at the latest, while the core acts again no sooner
than seven cycles after it. A second reset that comes before that edge keeps
the first plain flop in reset, so the view and ``core_in_reset`` both stay
high without a gap. The view of the new reset rises at the same pclk edge as
a request raised in the gap, and since the flag needs the view at two edges
and the core arms one edge after the flag, the core sees the request high
first and waits until the APB side drops it.

At an edge where the first plain flop falls as the second rises, their AND can
glitch. The core therefore sets ``reset_view_seen`` only when ``reset_view`` is
high at two clk_core edges in a row (``reset_view_last``), which a glitch
shorter than a clk_core cycle never is. We did not make the view glitch-free at
its source instead: a pclk flop that gives the AND at the same edge would have
to sample the release flop beside the first plain flop, and the two could then
resolve a metastable sample differently.

The RTL and the bench's ``reset_twice`` cases, which also run at the end of
``reset_in_command``, are ``eco/reset/view_1_0.patch`` and
``eco/reset/view_1_1.patch``, which ``make view-sources`` applies to the
core-reset copies in ``build/view``. The cases drive a first core reset of 3
or 15 cycles, then a second one of 3, 4, 5 or 8 cycles and 1 ps that falls 6.8
to 9.8 ns before the fourth pclk edge after the first rise, with a CMD SWAP or
a SLOT write that starts at the fifth, and read back ``CORE_STATUS``, ``SLOT``
and ``SWAPS`` (1.1 line). Zero-delay simulation of the block never glitches
the view, so ``tests/reset_view/view_glitch_tb.sv`` drives ``swm_apb`` alone
and lets the first plain flop fall 100 ps before the second rises, around a
clk_core edge (``make view-glitch``).

``eco/reset/view_patch.v`` holds the difference in terms of the layout's
flops: the view synchronizer's first stage takes its old input ANDed with the
first plain flop's QN, the new flop takes ``reset_view``, and the flag's next
state is its old one ANDed with the flag or the new flop. ``eco/reset/view_eco.tcl``
adds the 4 cells and the flop beside the flag with the steps of
``eco/reset/patch_eco.tcl``, which are those of ``eco/reset/reset_eco.tcl``
written as procedures, and routes only the nets whose pins changed. Release
2.1.2 is release 2.1's wiring change made on 2.0.2's final database, as 2.1.1
is on 2.0.1's, because on 2.1.1's database the router again cannot route the
hand-drawn trunk segment (DRT-0255 on ``clock_trunk_1_net``). On 2.1's tree
the APB registers take clk_core from the trunk, sooner than on 2.0, and the
path from the first plain flop through the new AND gate to the view
synchronizer missed hold in ``shift`` at FF by 2.6 ps, so
``eco/reset/view_vt.tcl`` then puts that gate in RVT, which has the same
footprint and pins. Its sign-off compares the result with 2.1.1's final
database.

.. list-table:: Targets of the reset-view ECO, for every release
   :header-rows: 1

   * - figure
     - bound
     - sizing
   * - ``cells_moved``, ``cells_removed``
     - 0
     - no start cell moves or goes (fill is not counted)
   * - ``cells_added``
     - 5
     - 4 patch cells and 1 flop, with no timing stage
   * - ``nets_rerouted``
     - 40
     - about 15 nets whose pins the edit changes or adds, and the neighbours
       that the router moves in the same region
