route-10: the layout fixes in one full run
==========================================

Run route-10 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 635c293, at the Makefile's thread counts (four for the flow stages, 14 for detailed routing and the final stage). It is the first full run with the final stage's extraction on a copy of the database, the stream step that writes one wire segment a statement, the power grid's 80 nm cut pitch and the repeated clock net split. Commit 635c293 made one ECO round the default. That round's detailed route stopped three times on ``DRT-1231``, and the final stage gave up (see below). ``make signoff SIGNOFF_ARGS=--record ECO_ROUNDS=0`` in the same clone then ran the final stage again from the routed database, followed by the sign-off and the project's checks. That is the flow of commit 908e89a, which set the default back to no round.

Stages before detailed routing
------------------------------

Synthesis, placement and the tree are those of route-08 (the same RTL and scripts, 50,918 cells after synthesis, placement at -53.4 ps and TNS -24.8 ns). The split of tree nets took four nets in two passes (``clknet_6_21__leaf_clk`` twice, 73.6 and then 53.4 ps at SS). The first global route wrote no congestion report, so no gcell was over capacity.

.. list-table:: Setup at SS on global routes
   :header-rows: 1

   * - Step
     - route-08
     - route-10
   * - first global route, WNS
     - -222.3 ps
     - -224.4 ps
   * - after the electrical repair
     - -147.6 ps
     - -152.4 ps
   * - after setup repair
     - -97.1 ps
     - -104.6 ps
   * - after hold repair and the repairs behind it, WNS / TNS
     - -101.1 ps / -107.1 ns
     - -117.8 ps / -113.0 ns
   * - hold cells, endpoints left below 0 ps
     - 2,597, none
     - 2,580, none (worst +4.7 ps)

Detailed routing converged in eight passes (24,638, 5,162, 4,241, 233, 17, 10, 10 and 0 violations; 56.3 minutes, 31.9 GB at the peak).

The ECO round that stopped
--------------------------

.. code-block:: text

   eco: before the ECO: setup WNS -117.3 ps TNS -88.5 ns, hold WNS 13.3 ps (slow) 0.2 ps (fast), 213 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after sizing: setup WNS -65.0 ps TNS -11.4 ns, hold WNS 13.3 ps (slow) 0.2 ps (fast), 1 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after hold: setup WNS -82.7 ps TNS -20.5 ns, hold WNS 18.1 ps (slow) 3.0 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 kept 71985 cells in place, 2482 nets changed, 2142 wires destroyed
   [ERROR DRT-1231] Pin u_context_table.head\[213\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_payload_line.g_stage\[8\].data\[181\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_context_table.tail\[500\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_context_table.head\[182\]$_DFF_P_/D does not have access point
   eco: detailed_route still failed after 3 attempts

On its estimates the round took setup from -117.3 to -65.0 ps by sizing, and the electrical repair behind the delay cells left no pin over the slew limit. The delay cells and that repair cost 17.7 ps of the sizing's gain. Each attempt of the detailed route lost a different flop pin's access next to the changed cells, 12 to 14 minutes into the attempt, and route-09's round, with the same placement steps on route-08's database, had none. The cause was not traced. The default went back to no round (commit 908e89a).

Sign-off
--------

``signoff run`` on the final database of the second final stage gave SIGNOFF FAIL, with 22 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - route-08
     - route-10
   * - ``slack``
     - setup -100.9 ps (2,226 endpoints, 79.6 ns); hold -0.8 ps at FF, 3 endpoints
     - setup -117.3 ps (2,312 endpoints, 88.3 ns), from ``u_descriptor.read_slot[0]`` to ``delivery_address[63]``; hold -2.0 ps at FF, 4 endpoints, from ``scan_in[1]`` to ``u_slot_valid.valid[529]/SI``, in both modes
   * - ``electrical``
     - 221, 23 and 25 pins over 75 ps at SS, TT and FF
     - 213, 38 and 40 (worst ``place43665/A`` at 102.6 ps at SS)
   * - ``routing``
     - 16 of 21 items fail
     - every item passes (the check asks for its pending row to go)
   * - ``lvs``
     - 28 M2 shapes missing
     - passes (the check asks for its pending row to go)
   * - ``drc`` (85 of 425 windows)
     - 7 of 9 items fail
     - 3 of 6 fail: V8 spacing 10,746, M7 width 40, V1 corner spacing 2
   * - ``clocks``, ``ir``, ``power``, ``mutants``
     - pass; 1.22%; 75.9 mW; 29 of 30 and 18 of 20
     - pass; 1.22%; 75.9 mW; 29 of 30 and 18 of 20

The 80 nm cut pitch cleared V6 spacing, but it also spaced the 40 nm V8 cuts 40 nm apart against the deck's 57 nm. Commit e0143ef sets the stacks to the 114 nm pitch of the M8 to M9 arrays (82 nm between V6 cuts and 74 nm between V8 cuts in a scratch run of the power grid stage, not yet through DRC). The 40 M7 width markers (``M7.W.3``, a width that is an even multiple of the minimum) lie on the M7 pads of the same stacks over the core rails, 0.192 um long, for example at x 55.73 to 55.92 um, y 77.06 um. The three-cut arrays of the 80 nm pitch made those pads 192 nm wide, six times M7's 32 nm minimum width. At the 114 nm pitch the scratch run's arrays have two or four cuts, and their M7 pads are 146 and 374 nm wide, no multiple of the minimum. Neither change has been through DRC.

Project checks
--------------

.. code-block:: text

   cells 80769: LVT 78465, SLVT 2304 (2.9%), RVT 0; utilization 61.2%
   clock clk slow: 14290 sinks, insertion delay 299.4 to 342.8 ps (mean 324.0), skew 43.4 ps, worst slew 46.1 ps at clock_split_3/A
   clock clk fast: 14290 sinks, insertion delay 190.0 to 218.0 ps (mean 205.3), skew 28.0 ps, worst slew 41.2 ps at clock_split_3/A
   check_clock: pass
   trunks: 129 nets, M2 27.3 um, M3 78.2 um, M4 80.3 um, M5 59.0 um, M6 2231.0 um, M7 2324.4 um
   check_clock_layers: 23 trunks off M6 and M7

The clock check passes for the first time: the repeated split took the worst clock slew from 52.6 to 46.1 ps at SS. Insertion at SS still reaches 342.8 ps against the 300 ps of the specification's budget. The trunk check fails on 23 of 129 nets, 3.0 to 5.7 um below M6, in short pieces at their pins as in route-08 (21 nets). The scan flush passed on all 16 chains of the final netlist in Verilator, the four-state check passed in the RTL and the synthesized netlist, and the layout cases were caught.

.. image:: route-10.png
   :width: 300
   :alt: route-10: macros, registers, logic and buffers

.. image:: route-10-density.png
   :width: 300
   :alt: route-10 cell density

Worst endpoint groups in sign-off at SS (its timing table, grouped by register name):

.. code-block:: text

   -117.3    79 u_descriptor.read_slot[*] -> u_descriptor (delivery_address, delivery_bytes, writeback_word)
    -98.6   203 u_descriptor.release_slot[*] -> copies of clock gates, ENA
    -91.2   194 u_descriptor.release_slot[*] -> clock gates, ENA
    -73.7  1015 u_descriptor.release_slot[*] -> u_slot_valid
    -47.7   719 u_descriptor.release_slot[*] -> u_context_table
    -43.8    18 u_walker.compare_block[*] -> u_matcher

Setup is 16 ps worse than route-08's with the same RTL, placement and tree, because this run's hold repair on global routes cost more (-104.6 to -117.8 ps against -97.1 to -101.1 ps). The causes of the setup miss are those of route-08 and of runs synth-04 and place-08.
