eco-01: threshold swap on route-15's final database
===================================================

Run eco-01 tests ``flow/lib/swap.tcl`` on route-15's final database and its last extraction (``eco.spef``) in a scratch build, streams the GDS as ``make final`` does, and runs sign-off's ``slack``, ``electrical``, ``lvs``, ``drc``, ``routing`` and ``clocks`` checks on the result with the project's configuration.

Cause
-----

Route-15's ECO round sized to +20.1 ps on its estimates, and the reroute of the whole block gave back 20.8 ps. Sign-off then read -0.67 ps on two endpoints (``hdr_valid`` to the clock gate ``_75820_``) and one data pin at 76.1 ps at SS. Another round would route the block again and give back about as much. A threshold swap changes no footprint and no pin, so no wire has to move. Route-14's trial of ``repair_timing -sequence vt_swap`` in the final stage crashed openroad in the global router's callback, and with an incremental route open it lost 568 nets to LVS. The swap therefore runs in a fresh process, which calls ``swapMaster`` on the database directly and never starts the global router.

Steps
-----

- Every L cell that drives a pin of a path under 5 ps of setup slack at SS changes to its SL twin. Clock cells, clock gates and macros are left out. The pass repeats until no path is under 5 ps or no cell is left to swap.
- After each pass, a swapped cell on a hold path under 2 ps at any corner goes back and is not tried again.
- The drivers of data pins over 70 ps at SS swap the same way.
- Fill and the views follow, as in the final stage before.

.. code-block:: text

   eco: before the threshold swap: setup WNS 1.8 ps TNS 0.0 ns, hold WNS 11.8 ps (slow) 2.5 ps (fast), 1 slew, 0 capacitance, 0 fanout violators at SS
   swap: setup pass 1, 4 endpoints under 5 ps, 33 cells swapped, 0 back for hold, WNS 4.5 ps
   swap: setup pass 2, 1 endpoints under 5 ps, 12 cells swapped, 0 back for hold, WNS 5.5 ps
   swap: 8 drivers of pins over 70.0 ps swapped, 0 back for hold
   swap: 53 cells swapped to their SL twin
   eco: after the threshold swap: setup WNS 5.5 ps TNS 0.0 ns, hold WNS 11.8 ps (slow) 2.5 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS

Results
-------

.. list-table:: route-15's final database, sign-off
   :header-rows: 1

   * - Figure
     - route-15
     - eco-01
   * - setup WNS at SS
     - -0.67 ps, 2 endpoints
     - +5.5 ps
   * - hold WNS at SS / TT / FF
     - +2.5 ps worst
     - +12.9 / +7.6 / +2.5 ps
   * - data pins over 75 ps at SS
     - 1 (76.1 ps)
     - 0
   * - ``slack`` and ``electrical``
     - fail
     - pass (their pending rows are then the only failure)
   * - ``lvs``, ``drc``, ``routing``, ``clocks``
     - pass
     - pass

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1853 s
   figures: wire_length_um=6.3755e+05 period_ns=1.111 setup_slack_ns=0.005506 hold_slack_ns=0.002546

The swap took about 2 minutes after the database and parasitics were read. It became part of the final stage in commit 2b9003c. The script looked cells up by the timer's pin names, which lack the escapes that the database keeps in the netlist's names, so it skipped cells with brackets in their names. Commit 7bd2fa5 takes them as database objects, and a rerun on the same database swapped 54 cells (34 in the first pass) with the same figures on the flow's extraction; sign-off was not run on the rerun.

Not checked
-----------

The other checks of sign-off and the project's own checks were not run on this database, which keeps route-15's rtl failure and its slow clock net. The swap raises the SLVT share by 53 cells, far below the 35% limit; the cell check was not run.
