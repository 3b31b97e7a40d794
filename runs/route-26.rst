route-26: the one-key design with the split final stage
========================================================

Run route-26 is ``make route`` in a clean clone of commit e571c30, the RTL that route-25 lays out. The clone was brought forward with ``git pull`` to 56a43f9 before the ECO stage, and ``make signoff SIGNOFF_ARGS=--record`` was run from there. 56a43f9 changes only the flow: the ECO round repairs hold to 8 ps instead of 5 ps, and the threshold swap is a stage of its own, which takes SL cells on hold paths under 3 ps back to L. The clone's ``runs/signoff.csv`` is this run's record.

Route-25's sign-off, on the same RTL with the earlier flow, was stopped before it finished. On a clean checkout of e571c30 the sign-off missed hold at FF by 0.092 ps in both modes (``pay_data[193]`` to ``u_ingress.capture_data[193]``), with 2,194 excepted endpoints against route-19's record of 2,246.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-25
     - route-26
   * - synthesis to the global route
     - +0.8 ps, hold +5.0 ps after hold repair
     - the same netlist and figures
   * - detailed route
     - 0 violations after 8 passes
     - 0 violations after 29 passes (14 threads), with 2 left from the tenth pass to the 27th
   * - after the ECO round, routed
     - setup -0.1 ps, hold +0.2 ps at FF
     - setup +2.0 ps, hold +5.8 ps at FF
   * - after the swap
     - setup +7.3 ps, hold +0.2 ps at FF
     - setup +5.3 ps, hold +5.8 ps at FF
   * - sign-off, setup at SS
     - not run to the end
     - +5.3 ps, ``u_matcher.block_match[0]`` to the enable of a clock gate
   * - sign-off, hold at FF (func and shift)
     - not run to the end
     - +5.8 ps, ``u_payload_line.g_stage[5].data[158]`` to ``g_stage[6].data[158]``

.. code-block:: text

   eco: before the ECO: setup WNS -4.3 ps TNS -0.0 ns, hold WNS -2.0 ps (slow) -5.8 ps (fast), 299 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 placed: setup WNS 13.7 ps TNS 0.0 ns, hold WNS 18.0 ps (slow) 6.5 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 routed: setup WNS 2.0 ps TNS 0.0 ns, hold WNS 16.9 ps (slow) 5.8 ps (fast), 3 slew, 0 capacitance, 0 fanout violators at SS
   swap: 31 cells swapped to their SL twin
   swap: 0 endpoints under 3.0 ps of hold, 0 of 0 SL cells on their paths back to L
   eco: after the threshold swap: setup WNS 5.3 ps TNS 0.0 ns, hold WNS 16.9 ps (slow) 5.8 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS

The round's 8 ps target left every endpoint 5.8 ps or more clear of hold at FF after the reroute, so the swap had no hold path to mend. Its reroute took 84.9 min and 19 passes, and legalization moved cells by up to 10.2 um.

Sign-off
--------

``signoff run signoff/kofu_tme.toml --record`` gave SIGNOFF FAIL with 26 checks passed. Its one failure is ``electrical``: "nothing fails under the pending row kofu_tme:electrical: remove the row". The data pins that route-19 left over the 75 ps slew limit are gone, so that row is removed. Setup and hold pass at SS, TT and FF in both modes. Routing, LVS, DRC, equivalence, the rtl check, crossings, the bench, the gate-level bench, coverage, mutants (two survivors over all logic and one in control logic), power (75.8 mW) and IR drop pass. The record holds 2,194 excepted endpoints.

Project checks of the final layout
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cells and Vt mix
     - pass, 83,620 cells, 3,240 SLVT (3.9%), 62.2% utilization
   * - clock at SS
     - pass, skew 42.8 ps, insertion 286.5 to 329.3 ps, descriptor banks 50.5 to 62.2 ps ahead
   * - clock at FF
     - pass, skew 32.8 ps, insertion 177.5 to 210.2 ps, descriptor banks 28.0 to 39.1 ps ahead
   * - clock trunks on M6 and M7
     - fail, 157 of 522 nets below M6 beyond the 3 um allowance, up to 7.1 um (``clknet_leaf_119_clk``)
   * - floorplan rules on the final layout
     - pass
   * - scan shift on the final netlist
     - pass, 16 chains
   * - four-state check of the RTL and the synthesized netlist
     - pass, 23 control outputs known after reset
   * - bad-input cases of the layout checks
     - every case caught

The tap rule of commit 8c5f51b holds every descriptor bank inside the specification's 45 to 85 ps at SS and 25 to 50 ps at FF, where route-19 clocked ``u_desc_bank1`` 91.1 ps and 57.1 ps ahead.

Route-26 is the layout of the one-key RTL. Commit 5d03fec, which holds two keys and counts stalled slots in the command share, has no layout yet.
