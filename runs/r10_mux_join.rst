r10: the APB clock mux joins under the root
============================================

``flow/clock_tree.tcl`` now joins the APB clock mux one level higher than a
clock gate with a gate buffer: directly under the root, which then drives its
four third-level branches and the mux's AND2. The ICGx3 change of r09 stays.
The branch loop stops once the root has at most four branches besides the
pins that joined at the last level, so the extra pin adds no level. The flow
ran again from the tree on the placement of r08, and the whole sign-off ran
with ``--record``, which renewed ``runs/signoff.csv``.

::

   Clock: 324 leaf buffers, 11 gate buffers, 9 gates to ICGx3
   Clock: 32 buffers at level 1
   Clock: 16 buffers at level 2
   Clock: 4 buffers at level 3
   SIGNOFF PASS brazos_swm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. At placement,
before routing, the clock script read a skew of 57.0 ps at SS in both modes,
against 73.1 ps in ``func`` and 88.4 ps in ``shift`` for the tree of r08.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r10
   * - insertion and skew, SS, func and shift (tests/clock)
     - 309.8 / 62.8 ps; 329.8 / 82.8 ps
     - 317.5 / 64.9 ps in both
   * - the same at TT
     - 233.7 / 43.5 ps (func)
     - 247.2 / 51.7 ps in both
   * - the same at FF
     - 192.2 / 34.5 ps (func)
     - 206.8 / 44.2 ps in both
   * - sign-off's clock_skew figure
     - 82.8 ps
     - 64.9 ps
   * - setup, func SS
     - +30.4 ps
     - +44.4 ps
   * - hold, func SS, TT, FF
     - +29.4, +19.5, +9.7 ps
     - +29.0, +19.7, +11.9 ps
   * - hold and removal, shift FF
     - +9.7, +9.6 ps
     - +10.4, +8.0 ps
   * - setup, shift SS
     - +1,783 ps
     - +1,843 ps
   * - clock-pin slew at TT
     - 42.8 ps
     - 42.4 ps
   * - static IR drop, VDD and VSS
     - 1.42%, 1.36%
     - 1.42% (9.92 mV), 1.36% (9.53 mV)
   * - power, of which clock and macros
     - 97.5, 4.3 and 60.3 mW
     - 97.8, 4.7 and 60.3 mW
   * - placed cells, taps and fill excluded
     - 51,229
     - 50,760
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The project's scripts on the final database (``make final-scripts``) pass:
the clock script in both modes at all three corners, the scan shift through
all 16 chains, the four-state reset run on the RTL and the final netlist, the
bank-pair probe, and the placed-database, floorplan, reset-tree and cell-mix
checks, with 20.3% SLVT and 54.9% utilization after routing.

The spread now reads the same in both modes: the APB registers no longer set
the latest arrival in ``shift``. Insertion delay grew by 7.7 ps at SS, since
the root now also drives the mux. Sign-off's ``clock_skew`` figure equals the
script's shift-mode skew on r07, r09 and r10.

Power, IR drop and the macro paths' timing rest on the typical-only SRAM
views and are estimates. DRC ran on the command's draw of 54 of the 266
windows.

.. image:: r10_routed.png
   :width: 600
