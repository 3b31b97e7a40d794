route-16: kept registers, moved tree buffers and the threshold swap through sign-off
=====================================================================================

Run route-16 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone, the first full run of the flops kept through synthesis (commit 929cba1, run synth-05), the tree buffers moved towards their loads (commit 94f737d, run cts-03), the setup repair behind the electrical repair after hold (commit b62ab49) and the threshold swap after the ECO round (commits 2b9003c and 7bd2fa5, run eco-01). The clone started at commit 94f737d and was brought forward with ``git pull`` while make ran: to 2b9003c during the first attempt's global route, to b62ab49 for the restart described below, and to d43aa8a during the detailed route, before the final stage began. Each stage ran on inputs whose content is that of d43aa8a, since the commits between change only records, documents and scripts of stages that had not yet run. Placement and the clock tree ran at 4 threads and both detailed routes at 14.

First attempt
-------------

The first pass of the global route's hold stage ended at -35.6 ps, TNS -0.36 ns at SS, after +0.5 ps behind the setup repair of the global route stage. The electrical repair after hold had put two more buffers on the wire from the descriptor read select to the update, 36 ps in all:

.. code-block:: text

   grt_setup:  _50988_/Y (AO222x2) -> wire49687 -> wire49685 -> _50989_    slack 0.5
   grt:        _50988_/Y (AO222x2) -> wire49687 -> wire53056 -> wire53055 -> wire49685 -> _50989_    slack -35.6

The run was stopped in the detailed route. Commit b62ab49 repairs setup again behind that electrical repair, and make restarted from the hold stage. The repair removed the two buffers.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-16
     - route-15
   * - cells after synthesis
     - 48,467
     - 48,556
   * - setup at SS after placement
     - +1.6 ps
     - +0.7 ps
   * - tree buffers moved, nets split after the global route
     - 95, 17 in one pass
     - none, 26 in three passes
   * - clock on the global routes (``scripts/check_clock.tcl``)
     - skew 58.8 ps at SS and 41.2 ps at FF, worst slew 45.0 ps, insertion 298.1 to 356.8 ps, trunks on M6 and M7
     - skew 56.2 ps at SS, worst slew 63.1 ps (fails), insertion 315.2 to 371.5 ps, one trunk below M6 (fails)
   * - setup at SS on the global routes after hold repair
     - +0.3 ps, TNS 0
     - -9.0 ps, TNS -0.04 ns
   * - detailed route
     - 0 violations after 17 passes, 49.0 min, 34.3 GB at the peak
     - 0 after 13 passes, 63.4 min, 32.0 GB

ECO round and swap
------------------

.. code-block:: text

   eco: before the ECO: setup WNS 3.6 ps TNS 0.0 ns, hold WNS 6.1 ps (slow) -0.1 ps (fast), 250 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after repair_design: setup WNS -38.6 ps TNS -0.6 ns, hold WNS 6.1 ps (slow) -2.6 ps (fast), 0 slew, ...
   eco: round 1 after sizing: setup WNS 21.9 ps TNS 0.0 ns, hold WNS 6.1 ps (slow) -2.6 ps (fast), 0 slew, ...
   eco: round 1 after hold: setup WNS 21.9 ps TNS 0.0 ns, hold WNS 12.1 ps (slow) 5.0 ps (fast), 0 slew, ...
   eco: round 1 routed: setup WNS 6.5 ps TNS 0.0 ns, hold WNS 11.4 ps (slow) 0.8 ps (fast), 119 slew, ...
   swap: 63 drivers of pins over 70.0 ps swapped, 0 back for hold
   eco: after the threshold swap: setup WNS 6.5 ps TNS 0.0 ns, hold WNS 11.4 ps (slow) 0.8 ps (fast), 36 slew, ...

The electrical repair inserted 2,138 buffers on 1,374 nets and the hold repair 280 delay cells. The reroute converged in 17 passes (54.3 min, 35.6 GB at the peak) and gave back 15.4 ps of setup, so no path was left under the swap's 5 ps margin. It left 119 pins over 75 ps at SS, where the round had left none on its estimates. The swap took 36 of them under the limit by changing their drivers to SL.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL kofu_tme (not signed off): 24 passed; failed: rtl; open: slack, electrical
   fail hold/func/FF: -0.005405 ns (at least 0), pay_data[229] to u_ingress.capture_data[229]$_DFF_P_/D; 35 of 31321 endpoints miss, by 0.03453 ns in all
   fail slew/func/SS: 36 pins over; worst load_slew54618/A 0.09969 ns (at most 0.075), wire54617/A 0.09965 ns (at most 0.075)
   fail pending/*: nothing fails under the pending row kofu_tme:rtl: remove the row

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - route-16
     - route-15
   * - setup WNS at SS (``func``)
     - +6.5 ps
     - -0.67 ps, 2 endpoints
   * - hold WNS at SS / TT / FF
     - +4.4 / +1.0 / -5.4 ps (35 endpoints at FF)
     - +2.5 ps worst, none below 0
   * - data pins over 75 ps at SS / TT / FF
     - 36 / 0 / 0
     - 1 / 0 / 0
   * - ``rtl``
     - passes (only its pending row fails)
     - fails on 24 merged registers
   * - cells placed, cell area, utilization
     - 71,840, 11,784 um2, 61.4%
     - 81,000, 11,856 um2, 61.5%
   * - power (TT, workload), IR drop
     - 75.8 mW, 1.34% (9.4 mV)
     - 76.0 mW, 1.34%
   * - mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Routing, LVS, DRC, clocks, equivalence, the gate-level bench, coverage, IR drop and the constraint checks pass. The ``rtl`` check passes by proof with every register matched, and its pending row is removed.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - route-16
     - route-15
   * - ``scripts/check_clock.tcl`` at SS
     - passes: skew 53.3 ps, worst slew 45.3 ps, insertion 287.3 to 340.6 ps, banks 50.7 to 61.2 ps early
     - fails: 66.0 ps at ``clock_split_23/A``, skew 53.4 ps
   * - ``scripts/check_clock.tcl`` at FF
     - passes: skew 37.6 ps, worst slew 34.8 ps, banks 30.1 to 38.8 ps early
     - fails: 60.9 ps at ``clock_split_23/A``
   * - ``scripts/check_clock_layers.py``
     - fails: 25 of 127 trunks at 3.2 to 7.4 um below M6
     - fails: 26 of 143, one at 39.3 um
   * - cells and Vt mix, floorplan
     - pass
     - pass

The clock pins now keep under 50 ps, so the pending row of the clock check is removed. The insertion at SS stays over the specification's 300 ps budget by up to 41 ps, with setup met.

Causes of what is left
----------------------

- Hold at FF. The port budgets count from the register nearest the mean clock arrival (``at_mean_arrival``), and sign-off picks it with the extracted wires read. The ECO stage read the constraints before its extraction and picked ``u_aligner.out_last[0]``. With the wires read first, it picks ``u_matcher.block_active[3]``, and the stage then reads -5.6 ps at FF on ``pay_data[229]`` (sign-off: -5.4 ps) where it had read +0.8 ps, so the round's hold repair never saw these paths. Commit 1a4e90b reads the constraints again after each extraction of the stage and reads the parasitics first in the swap. A rerun of the swap on this run's ``eco.odb`` with the change reports -5.6 ps at FF. No full run has used it.
- Slew at SS. The round's electrical repair judged the nets that it changed on placement estimates. On nets from ``SDFHx1`` flops of ``u_context_table.tail`` to the round's own buffers about 20 um away, the routed wire reached 100 ps where the estimate was within the 20% margin. The swap can only speed up the driver, and the flops were already SL.

The scan shift of the final netlist passes on all 16 chains (Verilator), the four-state check finds the 23 control outputs known after reset, and every layout case is caught. ``make signoff`` ended with an error because of the trunk check.

Not checked
-----------

The lock check found no lock, because the clone stands outside the project folder. The fix of commit 1a4e90b and a remedy for the slew pins have not been through a full run.
