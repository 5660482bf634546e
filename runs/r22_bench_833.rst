r22: release 1.1's testbench at 833 ps
======================================

The 1.2 GHz grade is release 1.1 closed at an 833 ps clk_core, and it is
built against release 1.1's testbench, locked after it runs at the grade's
clock. The whole bench of release 1.1 ran at ``+period_ns=0.833`` and at
0.889: 1.0's 11 runs on 1.0's RTL with ``tb/run_local.sh``, and all 12 runs on
the patched copy through sign-off, with ``signoff/brazos_swm_1g2.toml`` at
833 ps and ``signoff/eco/brazos_swm.toml`` and ``signoff/brazos_swm.toml`` at
889 ps. The runner now takes a source folder and a period
(``tb/run_local.sh --src build/grade/src --period 0.833``, or
``make grade-bench`` and ``make eco-bench``) and runs the list of the folder's
``design.json``.

What failed
-----------

At commit 6f69b8d every run passed at 889 ps, and 1.0's 11 runs passed at
833 ps on both 1.0's and 1.1's RTL. The swaps run failed at 833 ps, in
sign-off and in the runner::

   FAIL  bench        15 of 16 items passed, 13 s
           fail run/test=swaps: BENCH FAIL no read can be served at the landing
           edge of a swap (core edge 109289, pclk edge 9104, 910380003), after:
           test swaps at W = 9, clk_core period 0.833 ns

   swaps              FAIL    0.3 s  BENCH FAIL no read can be served at the landing edge of a swap ...

No other run failed at 833 ps.

Cause
-----

The swaps run reads ``SWAPS`` and ``CORE_STATUS`` at the edge where a pending
swap lands (the second slot-0 map read after the swap, T + 126) and at the edge
after it. The first read must return the old count with the swap still
pending, the second the new count. The core serves a request at the third core
edge after the pclk edge that starts it, so a read can only be aimed at a core
edge that follows some pclk edge by that count, and the run searches for a
swap start and a read start that put the read on the landing edge.

At 889 ps a pclk period is 11.25 core periods, and the reachable edges cover
every slot of a frame within a few pclk cycles. At 833 ps it is 12 core
periods and 4 ps. The reachable edges then step by 12 and keep their slot
modulo 4 for about 208 pclk cycles before they move on by one. On one frame
phase only one of the two offsets is in reach (residue 2 for the landing edge,
3 for the edge after it), and the run needs them in turn. After a hit on
residue 3 the next residue-2 window opens 417 to 629 pclk cycles later, past
the 400 cycles that the search tried. The design is not at fault.

The old bench ran over every period from 0.800 to 0.900 ns in 1 ps steps
(all 12 runs on the patched copy). The swaps run failed with the same message
at 0.826, 0.833, 0.859, 0.860, 0.875 and 0.885 ns, where a pclk period is near
a whole number of core periods or a simple fraction of one (80/7 at 875 ps,
where the pattern repeats exactly and never drifts). The only other failure
was 1.0's swap_sweep at 0.875 ns (see the last section).

Fix
---

The fix is in the swaps part of the bench (``eco/swaps.patch``). The landing
search first tries the present frame phase over 400 pclk cycles, as before. If
no pair is found, it tries each other phase that a frame start at slot 1 to 63
of the present frame would give, searching from the point where the output is
valid again, and takes the first that gives a pair. The bench then cuts the
traffic at that edge, which is a phase change while no swap is pending, checks
that the predicted phase starts there, waits for two output frames, and plans
the swap on the new phase. Every check of the run stays as it was. A moved
phase adds a phase change, which the bench's predictor follows like any other.

At 889 ps the search never moves the phase, so the run there makes the same
1,744 transfers and ends at the same time (109 us) as before. The run prints
its search and fails if a read was not served at its planned edge::

   SWAPS checked over 775 phase changes and 257 swaps while unlocked
   8 reads served at their planned core edge; 4 landing reads placed, 1 on a moved frame phase, longest search 325 pclk cycles

The RTL, model and design-file sections of the patch are byte for byte as they
were, and ``make eco-sources`` applies the new patch cleanly.
``eco/swap_mutants.py`` takes the period of its runs (``--period``, and
``ECO_MUTANT_PERIOD`` for ``make eco-mutants``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - check
     - 833 ps before
     - 833 ps after
     - 889 ps after
   * - 1.0's 11 runs on 1.0's RTL (runner)
     - 11 pass
     - 11 pass
     - 11 pass, and ``signoff/brazos_swm.toml`` bench 15 of 15
   * - bench, 12 runs on 1.1's RTL
     - 15 of 16 items, swaps fails
     - 16 of 16
     - 16 of 16
   * - coverage, lines and branches
     - not run
     - 100% (265 of 265), 100% (115 of 115)
     - 100% (265 of 265), 100% (115 of 115)
   * - mutants, all and control
     - not run
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - gate simulation on 1.1's netlists, synthesized and final
     - not run
     - 24 of 24 items
     - 24 of 24 items
   * - SWAPS mutants (``make eco-mutants``)
     - not run
     - 17 of 17 killed
     - 17 of 17 killed

The 889 ps column was run again with ``--record`` on the ECO configuration.
Its five bench figures equal the recorded ones, so ``runs/signoff.csv`` is
unchanged. The one mutant that sign-off's draw leaves alive is survivor 6 of r03, an
xbar gate's test enable, at both periods. Gate simulation at 833 ps ran through
the grade's configuration with ``-D results`` on release 1.1's final folder.
The swaps run passed from all four starts on both netlists, with the same
search line as on the RTL.

Periods shown
-------------

.. list-table::
   :header-rows: 1

   * - period (ns)
     - runs passing (of 12)
     - landing reads on a moved phase
     - longest search (pclk cycles)
   * - 0.810
     - 12
     - 0
     - 31
   * - 0.833
     - 12
     - 1
     - 325
   * - 0.850
     - 12
     - 0
     - 82
   * - 0.870
     - 12
     - 0
     - 90
   * - 0.889
     - 12
     - 0
     - 85
   * - 0.900
     - 12
     - 0
     - 71

Over the 1 ps sweep from 0.800 to 0.900 ns the swaps run passed at all 101
periods. The phase was moved at the six periods where the old search failed
(once at 0.833, 0.859 and 0.885, twice at 0.826 and 0.860, and for all four
reads at 0.875).

Third or fourth edge
--------------------

The interface lets the core serve a request at the third or the fourth core
edge after the pclk edge that starts it. The reads at a completing edge assume
the third, and are kept so. From the ports, a correct core that serves at
the fourth edge and a core that shows the new count one edge early give the
same reads, so a bench that accepts both values at the completing edge no
longer checks the edge itself. Such a bench was tried on a scratch copy. It
passed, and the SWAPS mutant ``read_after_edge`` (the read returns the count
as after the edge) survived it, where the bench as committed kills it. The
third edge is also what the interface's handshake gives when no edge of the
two clocks meets another's setup window. The rising edges of the bench's
clocks stay at least 0.3 ps apart at every period given in whole ps, and the RTL and sign-off's
gate simulation have no delays, so the edge is always the third there. A
design that serves at the fourth edge would fail the reads at a completing
edge, and a comment in the bench says so where those reads are planned.

Not checked or left open
------------------------

* 1.0's swap_sweep fails at 0.875 ns ("swap arrival covered 28 of 64 slots
  after 400 swaps"), because at 80/7 core periods per pclk cycle the arrival
  slots repeat and never cover a frame. It passes at 833 and 889 ps, so
  ``tb/brazos_swm_tb.sv`` was left as it is.
* Periods that are not whole ps were not run. The bench's clock rounds half
  periods to its 100 fs step, so such a period would not be the one asked for.
* Timing at 833 ps and the rest of sign-off were not part of this run.
