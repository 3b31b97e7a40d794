route-18: posts beside a header of their own context, and the ECO round on true parasitics
==========================================================================================

Run route-18 is ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12`` in a clean clone of commit e7eae02, the first layout of the receive that skips the search for a header that it cannot match. The clone was brought forward with ``git pull`` while make ran: to 021ed84 during the global route and to 8ca8596 during the detailed route, so the ECO stage ran with the fixed parasitics of run eco-04 and one legalization, and to 7c9f3a2 before sign-off, so the bench held ``select_mask``, ``workload_catch_all`` and ``post_beside_header``. The commits between change only the models, records, documents, the bench and scripts of stages that had not yet run. Placement and the clock tree ran at 4 threads, both detailed routes at 12.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-18
     - route-17
   * - cells after synthesis
     - 48,848
     - 49,058
   * - setup at SS after placement
     - +0.7 ps
     - +2.7 ps
   * - trunks below M6 and M7 on the global routes
     - none
     - 1, and 1 after routing them again
   * - setup and hold at SS on the global routes after hold repair
     - -8.3 ps on one endpoint, hold +5.0 ps
     - +3.8 ps, hold +5.0 ps
   * - detailed route
     - 0 violations after 8 passes, 32.8 min, 30.7 GB at the peak
     - 0 after 10 passes, 44.0 min, 31.6 GB

ECO round and swap
------------------

.. code-block:: text

   eco: before the ECO: setup WNS -1.6 ps TNS -0.0 ns, hold WNS 10.8 ps (slow) -2.3 ps (fast), 255 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after repair_design: setup WNS -71.9 ps TNS -1.2 ns, hold WNS 9.1 ps (slow) -2.6 ps (fast), 0 slew, ...
   eco: round 1 after sizing: setup WNS 20.7 ps TNS 0.0 ns, hold WNS 9.1 ps (slow) -2.6 ps (fast), 0 slew, ...
   eco: round 1 after hold: setup WNS 20.7 ps TNS 0.0 ns, hold WNS 15.0 ps (slow) 4.7 ps (fast), 0 slew, ...
   eco: round 1 placed: setup WNS 19.1 ps TNS 0.0 ns, hold WNS 15.0 ps (slow) 4.5 ps (fast), 0 slew, ...
   eco: round 1 routed: setup WNS 1.3 ps TNS 0.0 ns, hold WNS 12.5 ps (slow) 3.1 ps (fast), 11 slew, ...
   swap: setup pass 1, 3 endpoints under 5 ps, 42 cells swapped, 0 back for hold, WNS 8.9 ps
   swap: 13 drivers of pins over 70.0 ps swapped, 0 back for hold
   eco: after the threshold swap: setup WNS 8.9 ps TNS 0.0 ns, hold WNS 12.5 ps (slow) 3.1 ps (fast), 3 slew, ...

The electrical repair inserted 2,269 buffers on 1,442 nets and the hold repair 250 delay cells. Legalization moved cells by up to 12.0 um. The reroute reached 0 violations at its pass 18 (35.9 min, 33.9 GB at the peak), and the round took 45.4 min. With the changed nets timed on their own estimates (run eco-04), the round's figures track the routed result: +19.1 ps on estimates after legalization and +1.3 ps routed, a give-back of 17.8 ps, where route-17's round read +23.2 ps on zero-wire nets and gave back 70.0 ps.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 3 pins over; worst place41683/A 0.08581 ns (at most 0.075), place45164/A 0.08185 ns (at most 0.075)
           fail slew/func/TT: 1 pins over; worst place41683/A 0.07692 ns (at most 0.075)
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row kofu_tme:slack: remove the row

Every timing item passes: setup at SS +8.9 ps (``u_scheduler.select_phase`` to ``u_context_table.punt_count[39]``), hold +14.4 ps at SS, +7.4 ps at TT and +3.7 ps at FF in func mode, and shift mode at every corner. The slack check failed only because ``signoff/pending`` still held the row of route-17's setup miss, which the run no longer needs. The verdict was SIGNOFF FAIL with 25 checks passed. Routing, LVS, DRC, equivalence, the rtl check, crossings, the bench, the gate-level bench, coverage, clocks, constraints, power (75.5 mW) and IR drop (1.34% on VSS, 1.28% on VDD) pass. Mutants: 28 of 30 over all logic and 19 of 20 over control logic, with the survivors of route-17 (20, 24, 96). Survivor 20 breaks the release mask's bit for the fifth walk block (``u_matcher.release_mask[4]``), which ``select_mask`` does not reach.

The three pins over the slew limit are inputs of placement-stage repeaters at the ends of long single-load nets in the key cluster's pin channel: ``place41684`` (``BUFx5_ASAP7_75t_SL`` at x 52.2 um, y 102.9 um) drives 78.6 um to ``place41683`` at y 24.3 um, ``place45165`` drives 55.9 um and ``place39758`` 67.3 um. Their drivers are already SL, so the swap has nothing left to change, and the round's repair had left the nets under 60 ps on the extraction before its reroute.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - route-18
   * - ``scripts/check_clock.tcl`` at SS
     - passes: skew 43.7 ps, worst slew 45.0 ps, insertion 286.4 to 330.1 ps, banks 49.1 to 60.4 ps early
   * - ``scripts/check_clock.tcl`` at FF
     - passes: skew 31.9 ps, worst slew 37.5 ps, banks 27.1 to 38.2 ps early
   * - ``scripts/check_clock_layers.py``
     - fails: 164 of 520 trunks more than 3 um below M6 (M2 180.9 um, M3 699.7 um, M4 238.7 um, M5 128.8 um, M6 3,276.2 um, M7 3,858.8 um); the worst ``clknet_leaf_54_clk`` at 7.8 um
   * - ``scripts/check_cells.tcl``, ``scripts/check_floorplan.tcl``
     - pass: 80,891 cells, 2,458 SLVT (3.0%), utilization 61.5%
   * - scan shift (Verilator, final netlist)
     - 16 chains flush
   * - four-state check (RTL and synthesized netlist)
     - passes
   * - layout cases
     - every case caught

The trunks that stay below M6 are short pieces where the nets reach the clock pins of gates and leaf buffers set close together, on M3 to M5 inside the pins' own global route cells; the worst net is 7.8 um below M6 where route-17's was 17.1 um. Not traced further in this run.
