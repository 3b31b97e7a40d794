route-13: the turned descriptor banks and registered selects, signed off without an ECO round
=============================================================================================

Run route-13 is ``make signoff SIGNOFF_ARGS=--record ECO_ROUNDS=0`` on a clean clone of commit beb61e2, at the Makefile's thread counts (four for the flow stages, 14 for detailed routing and the final stage). It is the first full run of the RTL and floorplan of run place-09 (one-hot descriptor read selects, registered release masks, kept carry nets, descriptor banks turned with their read data pins to the band) and of the power grid's three-cut stacks at the 114 nm pitch (commit 96d73ea). The ECO round was left out so that sign-off could finish in the session; run route-12 shows the round on route-10's database.

Flow
----

.. list-table:: Setup at SS before extraction
   :header-rows: 1

   * - Step
     - route-10
     - route-13
   * - placement (ideal clocks), WNS / TNS
     - -53.4 ps / -24.8 ns
     - +3.2 ps / 0
   * - first global route
     - -224.4 ps
     - -69.5 ps
   * - after setup repair on global routes
     - -104.6 ps
     - -37.1 ps
   * - after hold repair, WNS / TNS
     - -117.8 ps / -113.0 ns
     - -64.6 ps / -21.5 ns

Synthesis gave 51,432 cells (18,953 um2, 53.2% utilization at the floorplan with taps and macros). Hold repair put in 2,725 delay cells and 38 more behind the electrical repair. The first global route wrote no congestion report, so no gcell was over capacity. Detailed routing converged in 16 passes (27,060, 5,853, 4,973, 379, 61, 27, 21, 21, 3, 3, 3, 3, 2, 2, 1 and 0 violations; 57.7 minutes, 32.4 GB at the peak). Its passes 6 and 7 held 21 violations on M3 against the power grid's stack pads, as in route-11, but the router cleared them this time.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN kofu_tme (not signed off): 24 passed; open: drc, slack, electrical
   fail setup/func/SS: -0.063459 ns (at least 0), u_walker.compare_block[0]$_DFF_P_/QN to u_matcher.block_match[8]$_SDFFE_PP0P_/D; 490 of 31142 endpoints miss, by 7.627 ns in all
   fail hold/func/FF: -0.005993 ns (at least 0), scan_in[1] to u_list_manager.free_map[113]$_SDFFE_PP1P_/SI; 1 of 31093 endpoints miss
   rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances ...' at (103.74, 113.03), (77.97, 13.67)
   slew/func/SS: 283 pins over; worst place46148/A 0.1113 ns

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - route-10
     - route-13
   * - setup at SS, WNS / TNS / endpoints
     - -117.3 ps / -88.3 ns / 2,312
     - -63.5 ps / -7.6 ns / 490
   * - hold, worst and endpoints below 0 ps
     - -2.0 ps at FF, 4
     - -6.0 ps at FF and -3.6 ps at TT, 1 (``scan_in[1]``)
   * - data pins over 75 ps at SS / TT / FF
     - 213 / 38 / 40
     - 283 / 25 / 15
   * - DRC items that fail
     - 3 of 6 (V8 spacing 10,746, M7 width 40, V1 corner 2)
     - 1 of 4 (V1 corner 2)
   * - routing, LVS, clocks, IR drop, power
     - pass, 1.22%, 75.9 mW
     - pass, pass, pass, pass, 75.7 mW

The V8 spacing and M7 width markers are gone with the stacks' 114 nm pitch and three cuts a row. The two V1 corner markers remain, at other places than in route-10.

Setup groups at SS in sign-off, by start and end:

.. code-block:: text

   -63.5     7 u_walker.compare_block[*]/QN -> u_matcher.block_match[*]/D
   -59.7     9 dma_ready -> ICG/ENA
   -48.2   278 u_descriptor.release_valid/QN -> ICG/ENA
   -43.0     8 u_command.beat_one[*]/QN -> ICG/ENA
   -37.0     3 hdr_valid -> ICG/ENA
   -20.3    80 u_descriptor.release_valid/QN -> u_context_table.punt_count[*]/D
   -20.0     1 u_desc_bank2.u_ram/rd_out[*] -> u_descriptor.release_event_valid/D
   -14.1    48 u_descriptor.release_valid/QN -> u_slot_valid.valid[*]/D
    -9.8     7 u_descriptor.read_slot[*]/QN -> u_descriptor.writeback_word[*]/D
    -5.8     2 u_desc_bank2.u_ram/rd_out[*] -> u_descriptor.delivery_address[*]/D

The descriptor update is now within 20 ps, and the worst path is the slot-valid read of the block being compared (``compare_block`` into the 256-way select of the valid bits). The release now starts from ``release_valid``, whose buffer tree reaches the 20 mask gates and the context table's gate enables. Clock gate enables behind ``dma_ready``, ``hdr_valid`` and the command beat want their enable about 84 ps ahead of the gate's clock.

Project checks
--------------

``scripts/check_clock.tcl`` passes: skew 42.5 ps at SS and 27.6 ps at FF on extracted wires, worst clock slew 43.6 ps at SS, the four descriptor banks 56.1 to 57.4 ps ahead of the mean at SS. Insertion at SS is 295.9 to 338.4 ps, still over the specification's 300 ps budget. The trunk check fails on 18 of 126 nets (3.1 to 14.6 um below M6). Most are short pieces at their pins, but ``clknet_6_45__leaf_clk`` runs 12.8 um and ``clknet_6_26__leaf_clk`` 4.9 um on M5 where their guides are on M7. The cell and Vt check (2.6% SLVT) and the floorplan check pass, the scan flush passed on all 16 chains of the final netlist (Verilator), and the four-state check passed on the RTL and the synthesized netlist. Both layout cases were caught. ``make signoff`` ended with an error only because of the trunk check.

.. image:: route-13.png
   :width: 300
   :alt: route-13: macros, registers, logic and buffers

.. image:: route-13-density.png
   :width: 300
   :alt: route-13 cell density
