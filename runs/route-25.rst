route-25: the one-key design through the ECO round and the swap
================================================================

Run route-25 is ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=14`` in a clean clone of commit 629b4cf: one held unexpected key with the exact overflow rule, the punt's ring address taken at select, the aligner's registered ring mask, the descriptor's kept prefix adds, the RC counters' clear after the increment, and the clock stage that taps every descriptor bank at one depth. The clone was brought forward with ``git pull`` to e38bfdc before the swap, so sign-off's bench holds the new runs; the commits between change the bench, records, documents and ``flow/lib/swap.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-19
     - route-25
   * - cells after synthesis
     - 49,326
     - 50,027
   * - setup at SS after placement
     - +1.1 ps
     - -11.4 ps (``u_scheduler.phase[1]`` to ``u_descriptor.ring_reserved[13]``)
   * - clock stage
     - -45.1 ps
     - -38.2 ps
   * - global route after hold repair
     - +11.5 ps, hold +5.0 ps
     - +0.8 ps, hold +5.0 ps
   * - detailed route
     - 0 violations after 19 passes
     - 0 violations after 8 passes (14 threads, about 32 GB at the peak)

.. code-block:: text

   eco: before the ECO: setup WNS -4.3 ps TNS -0.0 ns, hold WNS -2.0 ps (slow) -5.8 ps (fast), 299 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 placed: setup WNS 13.7 ps TNS 0.0 ns, hold WNS 15.5 ps (slow) 4.5 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 routed: setup WNS -0.1 ps TNS -0.0 ns, hold WNS 15.0 ps (slow) 0.2 ps (fast), 2 slew, 0 capacitance, 0 fanout violators at SS
   eco: after the threshold swap: setup WNS 7.3 ps TNS 0.0 ns, hold WNS 15.0 ps (slow) 0.2 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS

The round inserted 2,269 buffers and 583 delay cells (route-19: 723), legalization moved cells by up to 10.2 um (route-19: 19.0 um), and the reroute took 50.8 min. The figures above are the flow's own, on its extraction.

The final stage first stopped in the swap process with ``swap: no pin evt_data[14] in build/flow/swap_slew.txt``: the output port ``evt_data[14]`` was over 70 ps, and the swap looked ports up as pins. Commit 8b04e85 (``flow/lib/swap.tcl``) takes a port's net from its block terminal. The swap was then run again by hand on the round's saved ``eco.odb`` with the fixed script, after the stage's content stamp had been renewed, which is the process that ``flow/lib/finish.tcl`` starts, and ``make signoff`` was started on its result.

Not measured: sign-off of route-25 and the project's checks of its final layout (the clock check with the bank leads, the trunk check, cells, scan and the layout cases). They were stopped before they finished. Route-26 lays out the same RTL with the flow of 56a43f9 and was signed off (``route-26.rst``).
