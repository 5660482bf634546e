r29: release 2.1, the APB clock mux fed from the trunk by a metal-only ECO
==========================================================================

The second of the three attempts at the shift-mode clock skew of release 2.0
(98.6 ps at SS against the project's 80 ps, runs/r26); r27, the trunk-fed
tree rebuilt in the flow, was the first. This one changes only wiring, on
release 2.0's final database, and becomes release 2.1. Commit 72dd855.

What was run
------------

Release 2.0 was rebuilt first from its committed sources (``make
grade-finish``, 33m46s at 8 threads): its final netlist equals r26's
(SHA-256 49632a6b...).

1. In memory, before anything was drawn (``make grade-mux-measure``,
   ``grade/mux_eco/measure.sh``): the mux pin was moved in a
   connectivity-only copy of the database (``reconnect.py``) and in r26's SPEF
   (``spef_tap.py``), with the new segment estimated as 1,125 ohm and 8 fF
   (about 54 um of M4 to M6 with its vias), and timed with the project's
   clock-tree check and triage. Taps: the trunk net ``clock_trunk_1_net``
   next to the trunk buffer's output (driver end) and at the root buffer's
   end (root end), each with the root net's stub kept (only its landing on
   the pin goes) and removed; and the net above it, ``clock_trunk_0_net``,
   with the stub kept. Pessimism removal is on in the triage, as in
   sign-off.
2. The ECO stage (``make grade-mux``, ``grade/mux_eco/eco_wire.py``) on
   release 2.0's ``6_final.odb``, once with each stub form (variants
   ``grade_mux`` and ``grade_mux_kept``), then the flow's fill, final report
   (extraction) and GDS. The same clock-tree check and triage on each
   extracted result.
3. Sign-off of the chosen form with its own configuration
   (``signoff/mux/brazos_swm_1g2.toml``): once with ``--record``, once with
   ``--release``. The views (``make grade-mux-handoff``), the project's
   scripts on the result (``make grade-mux-final-scripts``) and the picture
   of the changed area (``make grade-mux-picture``, which ran the ECO stage
   again after a comment in it changed and gave the same final netlist).

The in-memory table (estimate)
------------------------------

Clock-tree check (``tests/clock/clock_tree.tcl``), insertion and skew in ps:

.. list-table::
   :header-rows: 1

   * - form
     - func SS
     - shift SS
     - shift TT
     - shift FF
   * - release 2.0 as it is
     - 311.9, 64.0
     - 346.5, **98.6**
     - 253.5, 64.8
     - 205.0, 49.8
   * - trunk, root end, stub kept
     - 326.3, 64.0
     - 326.3, 64.0
     - 256.3, 54.8
     - 216.6, 49.8
   * - trunk, root end, stub removed
     - 323.4, 64.0
     - 323.4, 64.0
     - 254.3, 54.8
     - 215.2, 49.8
   * - trunk, driver end, stub kept
     - 317.1, 64.0
     - 317.1, 64.0
     - 247.6, 54.8
     - 208.4, 56.3
   * - trunk, driver end, stub removed
     - 314.1, 64.0
     - 314.1, 64.0
     - 245.6, 54.8
     - 206.9, 54.9
   * - net above the trunk (clock_trunk_0), stub kept
     - 327.7, 64.0
     - 327.7, 66.4
     - 257.6, 71.0
     - 217.6, 74.2

``func`` skew is 64.0/54.8/49.8 ps at SS/TT/FF in every form. A tap at the
root end loads the trunk behind its whole resistance (about 1.3 kohm), so
every sink comes 11 to 14 ps later; at the driver end the tree moves by 2 to
5 ps. The net above the trunk brings the mux pins in earliest, which raises
the skew at FF to 74.2 ps.

Worst slack by endpoint kind (triage, ``grade/mux_eco/hold_kinds.py``; every
form's endpoints equal the base's), in ps:

.. list-table::
   :header-rows: 1

   * - form
     - shift hold SS, from the mux's pins
     - shift hold FF, from the mux's pins
     - func hold FF, all
     - func setup SS, all
   * - release 2.0 as it is
     - +128.1
     - +27.9
     - +1.96
     - +12.99
   * - root end, stub kept
     - +82.5
     - +8.6
     - +0.43
     - +13.02
   * - root end, stub removed
     - +85.5
     - +12.1
     - +0.69
     - +13.04
   * - driver end, stub kept
     - +71.6
     - +0.6
     - +1.52
     - +13.07
   * - driver end, stub removed
     - +76.3
     - +4.1
     - +1.80
     - +13.14

By kind, in ``shift``: no endpoint goes under 0 in any form. The paths into
the 84 pins behind the mux (162 endpoints) keep +14.4 ps at FF in every form.
No scan hop leaves the 84 pins for a register outside them (their chains run
into each other and out to ``scan_out``), so the kind that decides is the
functional D pins that they feed: the request synchronizer's first stage
(``u_apb.request`` to ``u_request_sync.stages[0]``), which falls from +40.0
to +4.1 ps at FF (driver end, stub removed), and the held register-port
fields into ``u_map.staging`` and ``u_map.slot``. In ``func`` the worst hold
at FF stays the scan input ``scan_in[11]`` to a scan flop's SI, which loses
what the tree gains in insertion.

Removing the root net's stub helped both modes at both ends (S2 expected
``func`` hold to suffer): the root net sheds 7.9 fF, so every core register
comes 3 ps earlier, which gives the paths from the mux's pins hold and does
not spread the top branches measurably (``func`` skew 64.0 ps in both forms).
The driver end keeps ``func`` hold best; the root end keeps ``shift`` hold
best. The choice is the driver end with the stub removed: its worst figure
in both modes (+1.80 ps in ``func``, +4.1 ps in ``shift``) is the highest of
the four. The search in the ECO stage found that tap on its own as the
nearest reachable trunk shape.

The ECO
-------

``eco_wire.py`` found the mux pin (``_19333_/B``, an AND2), the root net and
the trunk net by query, took the root net's landing (7 paths: the access vias
onto the M1 pin, an M3 and an M4 jog with their patches) over to the trunk
net whole, deleted the M4-M5 via where the landing met the stub and, in the
chosen form, the stub's 25 paths up to the root net's M6-M7 via at
(80.336, 67.024) um, and drew the segment on free tracks (a shortest-path
search over the M4, M5 and M6 tracks with every other shape as an obstacle):

::

   run M4 (83.724, 15.660) to (86.124, 15.660)
   via VIA45 at (86.124, 15.660)
   run M5 (86.124, 15.660) to (86.124, 15.952)
   via VIA56 at (86.124, 15.952)
   run M6 (86.124, 15.952) to (48.732, 15.952)
   via VIA56 at (48.732, 15.952)
   run M5 (48.732, 15.952) to (48.732, 33.552)
   segment: M4 2.559 um, M5 17.892 um, M6 37.392 um; vias VIA45 1, VIA56 2
   segment ends at (48.732, 33.552) on M5 of clock_trunk_1_net
   cells added 0, removed 0, moved 0, resized 0; nets rewired 2: clock_root_net, clock_trunk_1_net

The segment ends on the trunk's own M5 track at its corner next to the trunk
buffer, and runs on M6 over the map's page-0 macro, whose blockages stop at
M4. The stage took 1m23s; the flow's fill, report and GDS about 8 minutes.

``grade/tests/clock_wires.py --mux-tap`` against release 2.0's database::

   clock nets: 429 before, 429 after; 2 rewired, 0 gone, 0 new
     rewired: clock_root_net clock_trunk_1_net
   expected difference: the APB clock mux pin _19333_/B moved from clock_root_net to clock_trunk_1_net;
   clock_root_net lost 62 shapes (13 of the landing, which clock_trunk_1_net took over);
   clock_trunk_1_net gained 27 shapes (14 of the new segment)
   CLOCK WIRES PASS

On a copy with one M3 wire of ``clock_branch_1_10_net`` moved by 48 nm
(``grade/tests/clock_wires_damage.py``) it fails: ``unexpected rewired clock
nets: clock_branch_1_10_net``.

Extracted, both forms
---------------------

.. list-table:: After extraction (triage and clock-tree check), ps
   :header-rows: 1

   * - form
     - shift skew SS, TT, FF
     - shift hold FF, from the mux's pins
     - func hold FF
     - func setup SS
   * - stub kept
     - 64.0, 54.8, 56.3
     - +0.70
     - +1.53
     - +13.08
   * - stub removed (release 2.1)
     - 64.0, 54.8, 54.8
     - +4.15
     - +1.81
     - +13.14

The in-memory estimate was within 0.1 ps of these for every figure above.

Sign-off
--------

``signoff run signoff/mux/brazos_swm_1g2.toml --release``::

   PASS  frozen       5 of 5 items passed   (ports, pins, pin_order, outline, base_layers: 0 changes)
   PASS  goals        10 of 10 items passed (cells_added, removed, moved, resized 0; nets_rerouted 2 of at most 2)
   PASS  routing      6 of 6 items passed   (0 rule violations, 0 opens of 49154 nets, 0 shorts)
   PASS  drc          3 of 3 items passed   (the deck's 258 rules)
   PASS  lvs          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   SIGNOFF PASS brazos_swm_1g2-mux: 31 passed; not applicable: antenna, levels, faults

.. list-table:: Sign-off, release 2.0 (r26) and 2.1 (r29), ps
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - setup, func SS / TT / FF
     - +13.0 / +145.3 / +196.2
     - +13.1 / +142.8 / +195.4
   * - setup, shift SS
     - +1,702.3
     - +1,700.6
   * - hold, func SS / TT / FF
     - +8.2 / +8.3 / +1.6
     - +10.6 / +9.0 / +1.8
   * - hold, shift SS / TT / FF
     - +9.9 / +8.1 / +1.9
     - +9.6 / +9.0 / +0.7
   * - port-register skew, func SS
     - 22.3
     - 22.8
   * - port-register skew, shift SS
     - 66.9
     - 27.0
   * - power (TT, workload), IR drop VDD / VSS
     - 103.37 mW, 1.48% / 1.39%
     - 103.37 mW, 1.48% / 1.39%

The worst hold in ``shift`` at FF is the same endpoint as on 2.0
(``scan_in[11]`` to ``u_map.out_addr_stage[5][19]``'s SI), and lost 1.2 ps:
the capture register's clock comes about 1.8 ps later (the trunk's added
load), while the shift mode's port budget, which follows the mean arrival at
its 586 port registers, moved 0.7 ps, since the APB registers among them now
come earlier. That reading of sign-off's figures was not traced further.

The project's scripts (``make grade-mux-final-scripts``): RESET_X PASS and
SCAN SHIFT PASS on 2.1's netlist (scan order unchanged, so no reorder was
needed), PLACED PASS, FLOORPLAN PASS, RESET TREE PASS, CELL MIX PASS (SLVT
24.0%, 11,208 cells), RISKS PASS at SS and FF, CLOCK WIRES PASS with the
fault case failing, and CLOCK PASS in all six runs:

.. list-table:: clk_core insertion and skew, ``make clock-tree``, ps
   :header-rows: 1

   * - mode, corner
     - release 2.0 (r26)
     - release 2.1 (r29)
   * - func SS
     - 311.9, 64.0
     - 313.9, 64.0
   * - func TT
     - 243.5, 54.8
     - 245.4, 54.8
   * - func FF
     - 205.0, 49.8
     - 206.8, 49.8
   * - shift SS
     - 346.5, **98.6**
     - 313.9, 64.0
   * - shift TT
     - 253.5, 64.8
     - 245.4, 54.8
   * - shift FF
     - 205.0, 49.8
     - 206.8, 54.8

Views: ``make grade-mux-same`` finds the LEF, pin list, both SDCs and the
scan DEF equal to 2.0's, and the Liberty views at SS and FF changed; it fails
on a copy whose pin list has one pin moved (``make grade-mux-same-fault``).

Checks seen to fail on a bad input: ``grade-clock-tree-listed`` on 2.1's
layout (no miss to report), ``eco_wire.py`` on 2.1's database (``the mux pin
hangs on clock_trunk_1_net, not on the root net``), ``hold_kinds.py`` on a
report with the request synchronizer's hold set to -0.5 ps (``1 endpoints
under 0 ps``), ``spef_tap.py`` with the nets swapped (``is not a connection
of clock_trunk_1_net``).

No router ran, so DRT-1231 could not arise.

.. image:: r29_mux_eco_area.png
   :alt: the trunk net (orange) with the new segment from the mux (red, bottom right) across the map's page-0 macro on M6 and up to the trunk's corner on M5, and the root net (green)

Noticed and left alone
----------------------

- The clock slew check's worst pin is at 59.8 ps against 60 ps in both modes
  at TT (``u_gain[1]/high_iq[10]``), as on 2.0; the change does not reach it.
- Two parallel makes of ``grade-mux`` raced in ``grade-sources`` (both remove
  and rewrite ``build/grade/patched``) and made the grade's synthesis look
  stale; the dates were put back by hand in this work tree, and the
  ``make signoff`` chain calls the grade's sources once at a time.
- ``duplicates`` pairs the new picture script with ``flow/picture.py`` and
  ``eco/picture_eco.py`` (KLayout set-up), and ``grade-mux-final-scripts``
  with ``grade-final-scripts``; left as they are, since the others are
  release sources.
