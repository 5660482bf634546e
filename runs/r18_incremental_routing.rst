r18: hold ECO on the release layout, routing the touched nets only
===================================================================

Copies of release 1.0's routed database had hold repaired with the
margin raised to 5 and to 8 ps, and only the nets that the repair touched
were routed again. The rest of the layout kept its wires. Variants eco5 and eco8 started
from the router's result before fill (``5_2_route.odb`` of r17), and ecofill
repeated eco8 from the database with fill (``5_3_fillcell.odb``). All three
went on through fill, the final report and the GDS with the flow's own steps,
and all three pass sign-off's routing, DRC, LVS and timing checks.

How a round runs
----------------

``make eco-route-trial`` copies the routed database ``TRIAL_START`` of
``TRIAL_FROM`` (``5_2_route.odb`` unless told otherwise) into the variant
``TRIAL_VARIANT`` as ``5_2_0_detail_route.odb``, for example::

   make eco-route-trial TRIAL_FROM=RELEASE_RESULTS TRIAL_VARIANT=eco8 TRIAL_HOLD_MARGIN=8
   make eco-route-trial TRIAL_FROM=RELEASE_RESULTS TRIAL_START=5_3_fillcell.odb \
       TRIAL_VARIANT=ecofill TRIAL_HOLD_MARGIN=8

(The variables were named ``ECO_*`` when these rounds ran, and the last target
``eco-finish``. They were renamed when the release 1.1 ECO took those names.)

It then runs three sessions on that copy:

#. ``flow/extract_spef.tcl`` extracts that saved copy in a session of its own.
#. ``eco/hold_repair.tcl`` in the functional mode reads the database and the
   SPEF, records the layout (``eco_begin``), repairs setup and then hold, and
   places the new cells (``eco_finish 0``). No wire changes here. The record
   goes to ``5_2_eco_state.tcl``.
#. The same script in the shift mode reads that database, takes the record
   from the state file, repairs again, and ``eco_finish`` routes the touched
   nets. It writes ``5_2_route.odb`` and extracts that copy for its last
   report.

``make eco-trial-finish`` then runs ``do-5_3_fillcell``, ``do-6_1_fill``,
``do-6_report`` and ``do-gds`` of ORFS in the variant. The two modes need a
session each, because reading the shift SDC over the functional one stops in
``/opt/signoff/sdc.tcl``: OpenSTA cannot replace an input delay that has a
reference pin.

.. list-table:: ``eco/incremental.tcl``
   :header-rows: 1

   * - proc
     - does
   * - ``eco_begin ?state?``
     - records every cell's placement status, master and location and every
       net's pins with their cells' placement, removes the fill and decap
       cells, and starts incremental global routing. With a state file the
       record is written there, or read from it when the file exists.
   * - ``eco_finish ?route?``
     - locks the cells of the record, legalizes the new and resized ones,
       runs ``global_connect``, restores the placement status, puts the fill
       back, ends incremental global routing and lists the touched nets. With
       ``route`` 1 (the default) it destroys their wires and runs
       ``detailed_route`` with the arguments of ``scripts/detail_route.tcl``
       on 8 threads.

A net is touched when it is new, when a pin was added, removed or moved (a
moved or resized cell changes the record of every net on it), or when it has
no wire. Fill and decap cells leave before the repair, so that new cells find
free sites. Afterwards each one goes back under its own name, place and
source unless a new cell covers it, and the script fills the rest of a
covered cell's span with ``ECO_FILLER_`` cells of the same threshold voltage,
widest first. A placement comparison with the start then finds only the new
cells, the fill cells that they cover, and the ``ECO_FILLER_`` cells. The
rounds here ran that form (commit 442e768). The library was changed after
them for the release 1.1 ECO (r19): ``eco_finish`` now removes every fill cell
and places fill again in every gap with ``filler_placement``, which names a
cell by its row and site, so a gap that no new cell reached gets the same cells
under the same names. The ecofill round was then repeated with it as
ecofill2 (``make eco-route-trial TRIAL_START=5_3_fillcell.odb
TRIAL_VARIANT=ecofill2 TRIAL_HOLD_MARGIN=8`` at commit bf0eeaa): 28 buffers,
57 of 48,249 nets rerouted, the router's violations 51, 4, 4 and 0, and
72,057 of 1.0's 72,175 fill cells unchanged. Sign-off's placement, routing,
DRC, LVS and timing groups passed on it (12 checks, ``hold_slack_ns=0.005383``).

.. list-table:: ``eco/hold_repair.tcl``
   :header-rows: 1

   * - variable
     - meaning
   * - ``SWM_ECO_MODE``
     - ``func`` or ``shift``, the SDC of ``constraints/`` that is read
   * - ``SWM_ECO_INPUT``, ``SWM_ECO_OUTPUT``
     - the routed database read and the database written
   * - ``SWM_ECO_SPEF``
     - the SPEF of the input's saved copy, extracted first if it is missing
   * - ``SWM_ECO_HOLD_MARGIN``
     - hold margin in ps (``ECO_HOLD_MARGIN`` of the make target)
   * - ``SWM_ECO_STATE``
     - the state file that carries the record from session to session
   * - ``SWM_ECO_ROUTE``
     - 1 to route the touched nets, 0 to hand them on

Cause of the three failures in r14
----------------------------------

Extraction in the writing session re-encodes every wire of the database. A
session read 1.0's ``5_2_route.odb``, wrote a DEF, ran ``extract_parasitics``, and
wrote a DEF again in the same session. In the second DEF the wiring of 48,221
of the 48,223 routed nets had changed, 74,337 of the router's 74,366 patch
rectangles (``RECT``) were gone, and 3,714 points of the form
``VIA23 ( x * 0 )`` had appeared, where the first DEF had none. This is the
form that lost r14's wires in the GDS. Extraction writes each net's wire back
in a new order and without the patches, for example::

   before  + ROUTED M2 ( 89829 3555 ) ( 91269 * ) NEW M3 ( 90549 1737 ) ( * 3555 ) ...
           NEW M2 ( 90549 3555 ) RECT ( -23 -9 0 9 )
   after   + ROUTED M1 ( 91269 3555 ) VIA12 ( 90549 * ) ( 89829 * ) VIA12
           NEW M2 ( 90549 3555 ) VIA23 ( * 1737 ) VIA23

Trials 2 and 3 rerouted every signal wire, so what the router read did not
matter, and its own result was clean. Trial 2's markers (2,526 on M3) and
trial 3's missing wires are what an extraction leaves when it runs after the reroute and before
the database is written. At bf7b10e, ``flow/hold_eco.tcl`` did exactly that in
trial 3's form, and r16 shows the same damage with no ECO cell at all.

Trial 1 routed a database that had been extracted in the same session, so the
router read the re-encoded wires of every untouched net. The router keeps the
existing wires of a net for iterations 0 to 2 and routes only the nets without
one (``RipUpMode::INCR`` in ``FlexDR::main``), which is what an ECO needs.
Under the extraction rule the same form of ECO ended clean in four iterations,
from 29 violations after iteration 0 (eco5) and 51 (eco8). r14's
form was then run again on eco5's functional-session database: ``extract_parasitics`` in
the session, the wires of the same five nets destroyed, and
``detailed_route``. Iteration 0 ended with 1,197,669 violations and the
session died with a segmentation fault, against 1,197,922 and exit 139 in
r14. As far as these runs show, the three failures have one cause, and the
choice of which wires to destroy was not it.

Two more effects were seen in every round:

* The router stopped in iteration 0 with ``DRT-1231`` on
  ``u_map.gain_stage[0][311]$_DFF_P_/SE``, a scan enable pin of ``net10719``,
  which no repair touched. ``eco_finish`` then destroys that net's wire as
  well and routes again, which passed. Why the pin loses its access point in
  a new session was not found.
* The router also rerouted the clock trunk nets ``clk_core``,
  ``clock_trunk_0_net`` and ``clock_trunk_1_net``, which carry a non-default
  rule and which no repair touched. In eco5, iteration 0 had shorts on M6 and
  cut spacing markers on V5 and V6, the trunk layers. Why the trunks were
  taken up was not found. Clock checks and timing pass on the result.

``eco/def_diff.py`` (``make eco-def-diff``) compared each layout's
``6_final.def`` with 1.0's. Only the touched nets, ``net10719`` and the three
trunk nets have new wiring, and no cell other than the new buffers and the
fill was added, removed or moved. In eco8 the fill step placed its cells
afresh on the ECO's result, so 98 of 1.0's fill cells are gone, 20 have
another master and 101 are new. In ecofill the ECO removed the 44 fill cells
under its 28 buffers and added 63 ``ECO_FILLER_`` cells in the gaps, and the
other 72,131 fill cells are unchanged::

   cells before 124372, after 124419: added 91, removed 44, moved or changed 0
   nets before 48480, after 48508: added 28, removed 0, pins changed 28, wiring changed 32

Figures
-------

Slack is sign-off's, in ps. "1.0" is sign-off's timing check on the release
results.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r17)
     - eco5
     - eco8
     - ecofill
   * - hold margin of the ECO
     - 0
     - 5 ps
     - 8 ps
     - 8 ps
   * - buffers added (func, shift)
     - none
     - 2 (2, 0)
     - 28 (25, 3)
     - 28 (25, 3)
   * - nets touched, of the routed nets
     - none
     - 4 of 48,223
     - 56 of 48,249
     - 56 of 48,249
   * - nets rerouted (with the DRT-1231 net)
     - all
     - 5
     - 57
     - 57
   * - old nets with new wiring (``def_diff.py``)
     - none
     - 6
     - 32
     - 32
   * - router violations per iteration
     - 10,953, 1,102, 664, 12, 0
     - 29, 4, 4, 0
     - 51, 4, 4, 0
     - 51, 4, 4, 0
   * - detailed route, elapsed
     - 813 s
     - 393 s, after 2 min stopped by DRT-1231
     - 353 s, after 2 min stopped by DRT-1231
     - 366 s, after 2 min stopped by DRT-1231
   * - ECO sessions to GDS, elapsed
     - none
     - 15 min
     - 14 min
     - 15 min
   * - setup, func SS, TT, FF
     - +22.84, +214.34, +282.01
     - +22.84, +214.29, +281.94
     - +22.84, +214.59, +282.21
     - as eco8
   * - hold, func SS, TT, FF
     - +12.36, +9.75, +1.26
     - +12.26, +9.66, +5.64
     - +13.83, +13.19, +5.38
     - as eco8
   * - setup, shift SS, TT, FF
     - +1,835.7, +2,007.2, +2,104.3
     - +1,835.7, +2,007.1, +2,104.2
     - +1,835.7, +2,005.8, +2,104.0
     - as eco8
   * - hold, shift SS, TT, FF
     - +6.19, +8.24, +1.26
     - +6.14, +8.18, +5.64
     - +6.24, +6.89, +5.38
     - as eco8

The worst hold at FF after the ECO is ``u_in_bank[1].u_ram.u_macro/wdata_in[15]``
(eco5) and ``u_in_bank[6].u_ram.u_macro/wdata_in[55]`` (eco8), both mode
alike. With an 8 ps margin the repair reached only +5.38 ps once extracted.
The ECO session times the nets that it changes on wire load models
(``EST-0027``), because the SPEF has no parasitics for them, and in the shift
session the functional session's new nets have none either.

Sign-off of eco8, ``signoff run signoff/brazos_swm.toml -D
results=build/flow/results/asap7/brazos_swm/eco8 --only routing,drc,lvs,timing``::

   PASS  lvs          7 of 7 items passed, 111 s
   PASS  slack        45 of 45 items passed, 111 s
   PASS  routing      6 of 6 items passed, 201 s
   PASS  drc          3 of 3 items passed, 277 s
   figures: wire_length_um=2.6653e+05 period_ns=0.889 setup_slack_ns=0.022841 hold_slack_ns=0.005383 ...
   SIGNOFF PARTIAL brazos_swm (not signed off): 11 passed; not run: lock, design, ...

eco5 gave the same lines with ``hold_slack_ns=0.005643``. ecofill ran with
``placement`` added::

   PASS  placement    4 of 4 items passed, 14 s
   PASS  lvs          7 of 7 items passed, 123 s
   PASS  routing      6 of 6 items passed, 224 s
   PASS  drc          3 of 3 items passed, 268 s
   SIGNOFF PARTIAL brazos_swm (not signed off): 12 passed; not run: lock, design, ...

Every other check of the timing group (electrical, parasitics, corners,
clocks, constrained, exceptions, sdc) passed in all three.

What failed on the way
----------------------

The first ecofill round filled the gaps with ``filler_placement``. That
command takes fill cells as free space, so it placed 72,176 cells over the
72,135 that had just been put back. A count of the functional session's
database showed it, and the run was stopped. The gaps are now filled by the
script. The second round put the fill back without its source attribute, so
every restored cell differed from 1.0's in the DEF (``+ SOURCE DIST``). It
passed the same sign-off checks. The source is now kept, and the table and
the lines above are from the third round.

Not checked
-----------

Only routing, DRC, LVS and timing ran (and placement on ecofill), so no layout
is signed off. The frozen check has no ``[frozen]`` entry in
``signoff/brazos_swm.toml`` and did not run, nor did antenna, power, IR and the
rest. DRC ran on the command's draw of 54 of the 266 windows. The release flow
still uses ``flow/hold_eco.tcl``, which routes every signal wire again when it
mends anything.
