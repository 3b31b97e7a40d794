route-17: the mended command share, holds, pool, FREE_BLOCKS, depth refusal and bridge through a full run
==========================================================================================================

Run route-17 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit e283eab, the first layout of the RTL of commits ec4c22a, f000d3e, 580c717 and e283eab, the trunk list with the clock gates' inputs (d621e0e), shift mode with the scan flops' ``SE`` pins held (d621e0e, 1752c59) and the ECO round on fresh estimates of the nets that it changes (948cdb9, run eco-03). The clone was brought forward with ``git pull`` while make ran: to 58d1d52 during the clock tree, and to 8272699 and then cbfaa5e during the detailed route, so the final stage and sign-off ran on cbfaa5e's content. The commits between change only records, documents, the bench and scripts of stages that had not yet run, and the shift constraints, which no flow stage reads. Placement and the clock tree ran at 4 threads and both detailed routes at 14. A first start on commit a4c839a was stopped in the clock tree for commit e283eab.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-17
     - route-16
   * - cells after synthesis
     - 49,058
     - 48,467
   * - setup at SS after placement
     - +2.7 ps
     - +1.6 ps
   * - trunks below M6 and M7 on the global routes (the list now holds the nets into clock gates)
     - 1, and 1 after routing them again
     - none of the shorter list
   * - setup and hold at SS on the global routes after hold repair
     - +3.8 ps, hold +5.0 ps (20 delay cells)
     - +0.3 ps
   * - detailed route
     - 0 violations after 10 passes, 44.0 min, 31.6 GB at the peak
     - 0 after 17 passes, 49.0 min, 34.3 GB

ECO round and swap
------------------

.. code-block:: text

   eco: before the ECO: setup WNS -3.7 ps TNS -0.0 ns, hold WNS 1.9 ps (slow) -2.0 ps (fast), 275 slew, 0 capacitance, 0 fanout violators at SS
   eco: 4136 changed nets estimated from placement, 1793 left the extraction
   eco: round 1 after repair_design: setup WNS -16.3 ps TNS -0.0 ns, hold WNS 0.6 ps (slow) -10.9 ps (fast), 0 slew, ...
   eco: round 1 after sizing: setup WNS -10.7 ps TNS -0.0 ns, hold WNS 0.6 ps (slow) -10.9 ps (fast), 0 slew, ...
   eco: round 1 after hold: setup WNS 23.2 ps TNS 0.0 ns, hold WNS 15.9 ps (slow) 0.6 ps (fast), 45 slew, ...
   eco: round 1 repaired again 1: setup WNS 23.2 ps TNS 0.0 ns, hold WNS 15.9 ps (slow) 0.6 ps (fast), 0 slew, ...
   eco: round 1 routed: setup WNS -46.8 ps TNS -0.5 ns, hold WNS 18.6 ps (slow) 2.8 ps (fast), 52 slew, ...
   swap: setup pass 1, 39 endpoints under 5 ps, 165 cells swapped, 0 back for hold, WNS -24.2 ps
   swap: 32 drivers of pins over 70.0 ps swapped, 0 back for hold
   eco: after the threshold swap: setup WNS -24.2 ps TNS -0.1 ns, hold WNS 18.6 ps (slow) 2.8 ps (fast), 27 slew, ...

The electrical repair inserted 2,343 buffers on 1,531 nets and the hold repair 438 delay cells. The reroute converged after 33 passes (50.2 min, 34.8 GB at the peak). On the fresh estimates the round left no pin over the slew limit and +23.2 ps of setup, and the routed wires gave 52 pins over 75 ps (route-16: 119) and -46.8 ps, so the reroute gave back 70.0 ps of setup where route-16's gave back 15.4 ps. The placement estimates of the changed nets are short of their routed wires, which the extraction's coupling and detours lengthen, so the round on those estimates reads setup too well and hold too badly.

The worst path after the swap runs from ``u_command.beat_one[58]`` through the command decode to the enable of the clock gate copy ``_76894__copy_38`` (-24.2 ps), with six repair buffers of the round (``wire49120`` to ``wire49114``, 190 ps) on the enable's net, which fans out to the gate's copies. The next endpoints are copies of the same gates (``_77100__copy_26`` -9.7 ps and ``_76894__copy_45`` -8.9 ps).

Sign-off
--------

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 27 pins over; worst wire55080/A 0.09863 ns (at most 0.075), load_slew55081/A 0.09863 ns (at most 0.075)
   OPEN  slack        32 of 39 items passed
           fail setup/func/SS: -0.024192 ns (at least 0), u_command.beat_one[58]$_DFF_P_/QN to _76894__copy_38/ENA; 6 of 31413 endpoints miss, by 0.06233 ns in all
           fail output_setup/shift/SS: -3.615 ns (at least 0), scan_en to scan_out[10]; 16 of 529 endpoints miss, by 57.38 ns in all
           fail output_hold/shift/SS: -0.16278 ns (at least 0), scan_en to scan_out[1]; 15 of 529 endpoints miss, by 1.859 ns in all

The verdict was SIGNOFF OPEN with 25 checks passed, slack and electrical open on their pending rows. Hold passes at SS, TT and FF in func mode, where route-16 missed by 5.4 ps at FF: the final stage now picks the port budgets' reference register after its extraction, as sign-off does (commit 1a4e90b). Routing, LVS, DRC, equivalence, the rtl check, crossings, the bench, the gate-level bench, coverage, clocks, power (76.0 mW) and IR drop (1.34%) pass. Mutants: 28 of 30 over all logic and 19 of 20 over control logic, with survivors 20 (a release mask's set bit), 24 (``u_descriptor.event_wait`` stuck at 1) and 96 (``u_descriptor.header_frame`` stuck at 1 in the first event's wait), which have no better test yet.

In shift mode ``scan_en`` had a zero budget at the ideal clock and one core period to every endpoint (commit 1752c59), which also bounded its paths to the scan outputs against their 4,500 ps budget. Each ``scan_out`` is gated by ``scan_en``, which settles with the clocks stopped, so commit 7e242b3 leaves that path untimed with a written reason and counts ``scan_en`` from the mean clock arrival. Sign-off's slack check alone on route-17's database with that file (``signoff run --only slack``) passes 38 of 39 items, hold at least +2.6 ps, and fails only setup at SS.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - route-17
   * - ``scripts/check_clock.tcl`` at SS
     - passes: skew 48.8 ps, worst slew 44.3 ps, insertion 283.4 to 332.2 ps, banks 51.1 to 60.3 ps early
   * - ``scripts/check_clock.tcl`` at FF
     - passes: skew 35.2 ps, worst slew 34.9 ps, banks 28.6 to 38.0 ps early
   * - ``scripts/check_clock_layers.py``
     - fails: 174 of 531 trunks more than 3 um below M6 (M2 169.6 um, M3 756.8 um, M4 264.5 um, M5 154.0 um, M6 3,249.9 um, M7 3,945.7 um); the worst ``clknet_6_56__leaf_clk`` at 17.1 um
   * - ``scripts/check_cells.tcl``, ``scripts/check_floorplan.tcl``
     - pass: 81,439 cells, 2,904 SLVT (3.6%), utilization 61.6%
   * - scan shift (Verilator, final netlist)
     - 16 chains flush
   * - four-state check (RTL and synthesized netlist)
     - passes
   * - layout cases
     - every case caught, the new ``gate_trunk_low_guides`` included

The trunk list now holds the nets into clock gates and the transport gate copies (531 nets against route-16's 127). Most of the length below M6 is M2 and M3 where those nets reach the gates' clock pins, whose access the router takes on the lower layers; the trunk figure is therefore a miss of this run, and not traced further.
