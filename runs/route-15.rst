route-15: the place-10 RTL through sign-off with one ECO round
==============================================================

Run route-15 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 21721cb. It is the first full run of the slot valid read by one-hot halves, the release mask registered a cycle late, the DMA and event output entries as rings (commits fed00ea, 2d2ae3e, d763e78), the clock gates' M1 hooks moved into their obstructions (commit 29e71aa) and the ECO round's 20 ps setup and 20% slew margins (commit a6b15d6). Placement and the clock tree ran at 4 threads and both detailed routes at 14, with nothing else large on the machine.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-15
     - route-14 (route-13's stages)
   * - cells after synthesis (sign-off figure)
     - 48,547
     - 51,432
   * - setup at SS after placement
     - +0.7 ps
     - +3.2 ps
   * - setup at SS on the global routes after hold repair
     - -9.0 ps, TNS -0.04 ns
     - -64.6 ps, TNS -21.5 ns
   * - overflow of the first global route
     - none
     - none
   * - detailed route
     - 0 violations after 13 passes, 63.4 min, 32.0 GB at the peak
     - 0 after 16 passes

The worst path on the global routes ran from ``cmd_data[124]`` through the two-beat decode of the command capture to the enables of its clock gates (-9.0 ps). The ECO round's sizing repaired it.

ECO round
---------

.. code-block:: text

   eco: before the ECO: setup WNS -13.5 ps TNS -0.0 ns, hold WNS 10.9 ps (slow) -6.2 ps (fast), 306 slew, ...
   eco: round 1 after repair_design: setup WNS -28.6 ps TNS -0.1 ns, hold WNS 6.3 ps (slow) -11.3 ps (fast), 0 slew, ...
   eco: round 1 after sizing: setup WNS 20.1 ps TNS 0.0 ns, hold WNS 6.3 ps (slow) -11.3 ps (fast), 0 slew, ...
   eco: round 1 after hold: setup WNS 20.1 ps TNS 0.0 ns, hold WNS 15.7 ps (slow) 2.2 ps (fast), 0 slew, ...
   eco: round 1 kept 70334 cells in place, 4603 nets changed
   eco: round 1 detailed_route took 81.9 min
   eco: round 1 routed: setup WNS 1.8 ps TNS 0.0 ns, hold WNS 11.8 ps (slow) 2.5 ps (fast), 1 slew, ...

The electrical repair at 20% margin inserted 2,219 buffers on 1,426 nets, the sizing resized 81 cells (32 of them to SLVT), and the hold repair placed 244 delay cells for 245 endpoints. The reroute converged in 32 passes (33.6 GB at the peak) and gave back 18.3 ps of the repaired estimate, about as much as route-14's 18.8 ps. The 20 ps margin therefore left 1.8 ps on the round's own extraction.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL kofu_tme (not signed off): 23 passed; failed: rtl, drc; open: slack, electrical
   fail setup/func/SS: -0.00067 ns (at least 0), hdr_valid to _75820_/ENA; 2 of 31283 endpoints miss, by 0.000774 ns in all
   fail slew/func/SS: 1 pins over; worst place43259/A 0.07613 ns (at most 0.075)
   fail pending/*: nothing fails under the pending row kofu_tme:drc: remove the row
   fail registers: 2645 of 14504 registers' next states differ from the RTL: u_context_table.fill[0], ...
   fail macros: 28 of 1155 macro inputs differ from the RTL: u_key_bank3.u_ram/wd_in[61], ...

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - route-14
     - route-15
   * - setup at SS, WNS / TNS / endpoints
     - -28.8 ps / -0.43 ns / 56
     - -0.67 ps / -0.8 ps / 2
   * - hold, worst
     - +3.7 ps
     - +2.5 ps, every corner passes
   * - data pins over 75 ps at SS / TT / FF
     - 23 / 0 / 2
     - 1 / 0 / 0 (76.1 ps at SS, ``place43259/A``)
   * - DRC
     - V1.S.2, 2 markers
     - no marker in the judged rules; the check fails only on the stale pending row
   * - routing, LVS, clocks
     - pass
     - pass
   * - IR drop, power
     - 1.34%, 75.8 mW
     - 1.34% (9.4 mV), 76.0 mW
   * - rtl
     - pass
     - fail (below)
   * - cells at the end, SLVT share
     - 82,713, 2.8%
     - 81,000, 3.3%

The V1 corner markers are gone with the clock gates' hooks in the obstructions, so the drc row of ``signoff/pending`` is removed. The two setup misses start at ``hdr_valid``. Its path enters at the west edge (y 121.4 um), turns at an ``AO21`` of the accept logic at (84.3, 118.5) um and ends at the enable of the clock gate ``_75820_`` at (9.1, 30.2) um, through twelve buffers. The ECO round's sizing had taken them to the 20 ps margin on its estimate.

The rtl check
-------------

The rtl check compares the final netlist with the RTL register by register. It passed in route-13 and route-14 and fails here. It finds no partner for 24 RTL registers and then a changed next state for 2,645 registers in their fanout (the context table's heads, tails, fill counts and live bits, the slot valid bits, the free map and the key banks' write data bits 56 to 62):

.. code-block:: text

   only in the RTL: u_descriptor.cookie[15:0], u_list_manager.plan_key[60:56],
                    u_scheduler.reserved_bubble[1], u_descriptor.ring_room[17], u_scheduler.header_taken
   unmatched registers: u_descriptor.first_event[95:80], u_descriptor.ring_permit,
                        u_scheduler.next_sequence[15:0], u_scheduler.reserved_bubble[0]

Each of the 24 is a register that synthesis merged into another with the same inputs and enable. ``u_descriptor.cookie`` and ``u_descriptor.command_stage_cookie`` both load ``command_cookie`` in phase 4, and ``u_scheduler.header_taken`` and ``u_ingress.header_valid`` both load ``header_accept``. The netlist of route-14 lacked the same registers under these names, and its rtl check passed. The equivalence check of the final netlist with the synthesized one, the bench on the final netlist (gatesim, 24 items) and the bench on the RTL (16 runs) pass. A second ``signoff run --only rtl`` on this run's files, alone on the machine, failed in the same way, so the failure does not come from the load of the full run. A third, with the 24 registers listed as moved by synthesis (a ``[[retimed]]`` entry in a scratch copy of the configuration, not committed), gave the same counts, so the fanout's differences do not rest on those registers alone. Whether the netlist or the check's matching is at fault is not yet known, and the row ``kofu_tme:rtl`` stays open in ``signoff/pending``.

Project checks
--------------

``scripts/check_clock.tcl`` fails at both corners on one clock pin: 66.0 ps at SS and 60.9 ps at FF at ``clock_split_23/A``, against 50 ps. Skew is 53.4 ps at SS and 37.7 ps at FF, the four descriptor banks lead by 60.9 to 62.7 ps at SS and 35.9 to 37.0 ps at FF (inside their bounds), and insertion at SS is 299.8 to 353.2 ps. The slow pin sits on ``clknet_3_5_0_clk``, a net of the third tree level whose driver stands at (51.8, 157.7) um and whose load ``clock_split_23`` stands at (106.3, 225.5) um, with 126 um of wire on M6 and M7. The second-driver step after the global route split 15 nets in its first pass (route-14: 5), and its later passes split again nets whose loads included the earlier splits' drivers. ``clock_split_23`` was added to ``clknet_5_23_0_clk`` for one of its three loads, ``clock_split_17``, the second driver of ``clknet_6_47__leaf_clk`` at the far end of that leaf trunk, so each pass moved the slow wire one level up the tree. The step's own estimate on the global routes put ``clknet_3_5_0_clk`` at 49.8 ps before its last split, and sign-off's own timing finds no clock pin over the limit. The difference between sign-off's extraction and the check's was not traced. The leaf trunks that the first pass split run far: ``clknet_6_58__leaf_clk`` from (138.0, 174.7) um and ``clknet_6_47__leaf_clk`` from (61.0, 151.2) um to leaf buffers at x 78 to 116 um and y 207 to 234 um, about 60 um away. That corner of the north holds 112 of ``u_context_table.punt_count``'s flops beside the APB registers, far from the context table's west strip. Why placement put them there and why the builder gave that region no driver of its own were not traced.

The trunk check fails on 26 of 143 nets. One net, ``clknet_6_11__leaf_clk``, runs 39.3 um on M4 and M5 and none on M6 or M7; it is the trunk that the flow's second global route of low trunks left below M6 (``balance: 1 trunks below M6 and M7 after routing them again``). The other 25 run 3.0 to 8.1 um below M6. On the routed DEF of scratch build s5 (same flow, 22 failures) the wires below M6 longer than 0.4 um fall into three kinds: M3 runs of 1 to 2.3 um where the stack to M6 lands beside its pin and not on it (``clknet_6_38__leaf_clk``, ``clknet_6_43__leaf_clk``), joins on M2 to M4 between leaf buffers one or two gcells apart (``clknet_6_13__leaf_clk``, six leaf buffers inside 3 by 3 um), and M5 runs of 2.8 to 3.9 um beside an M7 guide that lies over an M9 strap, where the power stacks' pads stand every 0.54 um (``clknet_6_57__leaf_clk``, ``clknet_6_41__leaf_clk``).

The cell and Vt check (3.3% SLVT), the floorplan check, the scan flush of 16 chains on the final netlist (Verilator), the four-state check and the layout cases pass.

Not checked
-----------

The run's lock check read no lock, because the clone stands outside the project folder. The timing of the ECO round's reroute against its estimate was read from the stage's log only. The rtl failure was not traced past the register lists above.
