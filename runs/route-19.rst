route-19: carried posts beside landing headers
==============================================

Run route-19 is ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12`` in a clean clone of commit 4ef9257, the first layout of the carried post that keeps its key write and holds the previous slot's unexpected key. The clone was brought forward with ``git pull`` to 32e6663 during the ECO round, so sign-off's bench held ``post_beside_landing``. The commits between change only the models, records, documents and the bench. Placement and the clock tree ran at 4 threads, both detailed routes at 12. A CI run (``.ci/run`` on a clean clone of 32e6663 with an empty HOME) ran beside it and passed in 49.7 min.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-19
     - route-18
   * - cells after synthesis
     - 49,326
     - 48,848
   * - setup at SS after placement
     - +1.1 ps
     - +0.7 ps
   * - trunks below M6 and M7 on the global routes
     - 1, and 1 after routing them again
     - none
   * - setup and hold at SS on the global routes after hold repair
     - +11.5 ps, hold +5.0 ps (2,247 delay cells)
     - -8.3 ps on one endpoint, hold +5.0 ps
   * - detailed route
     - 0 violations after 19 passes, 42.5 min, 31.3 GB at the peak
     - 0 after 8 passes, 32.8 min, 30.7 GB

The held key adds about 480 cells (its block, bank and word registers and a third source on each bank's 128-bit write data).

ECO round and swap
------------------

.. code-block:: text

   eco: before the ECO: setup WNS -0.1 ps TNS -0.0 ns, hold WNS -7.9 ps (slow) -8.7 ps (fast), 311 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after repair_design: setup WNS -22.9 ps TNS -0.3 ns, hold WNS -7.9 ps (slow) -8.7 ps (fast), 0 slew, ...
   eco: round 1 after sizing: setup WNS 20.1 ps TNS 0.0 ns, hold WNS -7.9 ps (slow) -8.7 ps (fast), 0 slew, ...
   eco: round 1 after hold: setup WNS 20.1 ps TNS 0.0 ns, hold WNS 18.1 ps (slow) 2.7 ps (fast), 0 slew, ...
   eco: round 1 placed: setup WNS 19.2 ps TNS 0.0 ns, hold WNS 18.4 ps (slow) 3.4 ps (fast), 5 slew, ...
   eco: round 1 routed: setup WNS -6.0 ps TNS -0.0 ns, hold WNS 14.4 ps (slow) 0.8 ps (fast), 122 slew, ...
   swap: setup pass 1, 20 endpoints under 5 ps, 88 cells swapped, 0 back for hold, WNS 6.4 ps
   swap: 99 drivers of pins over 70.0 ps swapped, 0 back for hold
   eco: after the threshold swap: setup WNS 6.4 ps TNS 0.0 ns, hold WNS 14.4 ps (slow) 0.8 ps (fast), 25 slew, ...

The electrical repair inserted 2,524 buffers on 1,624 nets and the hold repair 723 delay cells, against 250 in route-18, because the detailed route left hold at -7.9 ps at SS and -8.7 ps at FF on input paths where the global routes had +5.0 ps. Legalization moved cells by up to 19.0 um (route-18: 12.0 um). The reroute reached 0 violations at its pass 12 (54.0 min, 34.2 GB at the peak), and the round took 63.5 min. It gave back 25.2 ps of setup between its estimates and the routed result (route-18: 17.8 ps), and the swap took setup from -6.0 to +6.4 ps and the slew pins at SS from 122 to 25.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 25 pins over; worst _46984_/A 0.08808 ns (at most 0.075), eco_hold_1_45357793/A 0.08756 ns (at most 0.075)
           fail slew/shift/SS: 25 pins over; worst _46984_/A 0.08808 ns (at most 0.075), eco_hold_1_45357793/A 0.08756 ns (at most 0.075)
   PASS  slack        39 of 39 items passed
   SIGNOFF OPEN kofu_tme (not signed off): 26 passed; open: electrical

Every timing item passes: setup at SS +6.4 ps (``u_desc_bank2.u_ram/rd_out[25]`` to ``u_descriptor.delivery_address[60]``), hold +13.8 ps at SS, +7.7 ps at TT and +1.2 ps at FF in func mode (``pay_data[106]`` to ``u_ingress.capture_data[106]`` at FF), and shift mode at every corner. TT has no slew pin left (route-18: 1). Routing, LVS, DRC, equivalence, the rtl check, crossings, the bench, the gate-level bench, coverage, clocks, constraints, power (76.5 mW) and IR drop (1.34% on VSS, 1.28% on VDD) pass. Mutants: 28 of 30 over all logic and 19 of 20 over control logic, with the survivors of route-18 (20, 24, 96).

The 25 pins over the slew limit at SS lie in the west strip at x 2 to 17 um, y 111 to 126 um, around the payload and header capture registers of ``u_ingress``: outputs and inputs of hold delay cells (``HB1xp67`` and ``HB4xp67``, already SL, the kit's only drive of these cells) on nets of 17 to 20 um, the capture flops' D pins behind them, and one inverter input on a 24 um net from a capture flop. The round put 723 delay cells on the west input paths into a strip that legalization had to spread by up to 19 um, so the delay cells ended far from their loads and the reroute's nets came out longer than their estimates. The swap has no stronger twin for these cells. Not addressed in this run.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - route-19
   * - ``scripts/check_clock.tcl`` at SS
     - fails: skew 49.6 ps, worst slew 46.4 ps, insertion 291.9 to 341.5 ps; banks 56.7 to 60.7 ps early, and ``u_desc_bank1`` 91.1 ps early, outside 45 to 85 ps
   * - ``scripts/check_clock.tcl`` at FF
     - fails: skew 33.4 ps, worst slew 36.0 ps; ``u_desc_bank1`` 57.1 ps early, outside 25 to 50 ps, the other banks 32.4 to 38.3 ps
   * - ``scripts/check_clock_layers.py``
     - fails: 176 of 549 trunks more than 3 um below M6 (M2 171.7 um, M3 784.6 um, M4 275.5 um, M5 142.1 um, M6 3,523.0 um, M7 4,132.6 um); the worst ``clknet_leaf_24_clk`` at 8.0 um
   * - ``scripts/check_cells.tcl``, ``scripts/check_floorplan.tcl``
     - pass: 82,647 cells, 2,587 SLVT (3.1%), utilization 62.1%
   * - scan shift (Verilator, final netlist)
     - 16 chains flush
   * - four-state check (RTL and synthesized netlist)
     - passes
   * - layout cases
     - every case caught

The lead of ``u_desc_bank1`` grew from route-18's 49.1 to 60.4 ps range to 91.1 ps at SS, while setup, whose worst path now starts at ``u_desc_bank2``'s read data, and hold pass in sign-off. Its early tap ``clock_early_tap_7`` hangs on the level-3 buffer ``clkbuf_3_7_0_clk``, while the taps of banks 0, 2 and 3 hang on the level-5 buffers ``clkbuf_5_29_0_clk`` and ``clkbuf_5_8_0_clk``. In route-18 banks 0 and 1 shared ``clkbuf_5_29_0_clk``. The build placed this bank's stand-in one level higher than the others in route-19's tree, and the rule that lifts each stand-in two levels kept the difference, which is about one level of delay. The clock stage's log shows it:

.. code-block:: text

   clock: clock_early_tap_7 tapped 2 levels above its leaf, on clknet_3_7_0_clk
   clock: clock_early_tap_8 tapped 2 levels above its leaf, on clknet_5_29_0_clk

The rule in ``flow/kofu_tme/clock.tcl`` counts levels from the stand-in's place in the built tree, not from the root, and was not changed in this run. Because the undamaged layout already fails the lead check and the trunk check, the cases ``bank_lead_lost``, ``gate_trunk_on_m4`` and ``trunk_on_m3`` are caught on messages that route-19 gives without damage, so on this layout they show nothing. The trunks that stay below M6 are again short pieces where the nets reach the clock pins of gates and leaf buffers set close together.
