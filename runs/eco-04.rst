eco-04: the ECO round timed its changed nets with no wire
=========================================================

Route-17's ECO round read +23.2 ps of setup on its estimates and -46.8 ps once routed. We loaded the round's placed database (``eco_1_placed.odb``, wires removed) and timed it four ways at SS, with the path to ``_76894__copy_38/ENA`` as the probe:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS
     - ``_76894__copy_38/ENA``
   * - placement estimates of every net
     - -46.2 ps
     - -41.5 ps
   * - global-route estimates of every net
     - -49.0 ps
     - not read
   * - the round's mix (placement estimates, then the kept extraction read over them)
     - +12.0 ps
     - +72.5 ps
   * - the routed database with its extraction
     - -46.8 ps
     - -41.8 ps

Placement estimates predict the routed path within 0.3 ps, so the estimates were not the fault. The mix was. ``read_spef`` drops the parasitics of every net that its file leaves out, and ``eco_reestimate`` had removed the changed nets' sections from the kept file, so after the read the changed nets had no wire at all:

.. code-block:: text

   net48611 (wire49118/Y to two gate copies and load_slew49117/A)
    Wire capacitance: 3.66   after estimate_parasitics -placement
    Wire capacitance: 0.00   after read_spef of the kept file

Commit 021ed84 writes the placement estimates to a file of their own (``estimate_parasitics -placement -spef_file``) and copies the changed nets' sections into the kept file, converted from fF and kohm to the extraction's pF and ohm. The file's units are checked, and a line that the copy cannot read stops the stage. On the same database the fixed mix reads -30.1 ps WNS and -22.6 ps on the probe path, between the estimate and the routed figure, since the unchanged nets keep their extracted coupling.

Pilot
-----

The round ran on route-17's routed database (``route.odb``) up to its placed report and stopped before the detailed route. Figures at SS, hold at both corners:

.. list-table::
   :header-rows: 1

   * - Step
     - route-17 (old mix)
     - pilot (fixed mix)
   * - before the ECO
     - -3.7 ps, 275 slew
     - -3.7 ps, 275 slew
   * - after repair_design
     - -16.3 ps
     - -54.3 ps, 0 slew
   * - after sizing
     - -10.7 ps
     - +20.1 ps
   * - after hold and its repair
     - +23.2 ps, hold +0.6 ps at FF, 0 slew
     - +20.1 ps, hold +4.8 ps at FF, 0 slew
   * - after legalization, on fresh estimates
     - not estimated (routed: -46.8 ps, 52 slew)
     - +18.4 ps, hold +4.2 ps at FF, 26 slew

The sizing now works on true figures and reaches its 20 ps target. The legalization moves new cells by up to 23.0 um (5,100.8 um in all over 2,962 cells) where the rows are full, and the 26 pins over the slew limit are mostly ``QN`` pins of ``u_context_table.tail`` flops at x 75 um with the round's buffers 15 to 35 um away. A second version repaired again after legalization, twice: the pins over the limit went from 26 to 27 and then 60, with setup at +17.0 and +20.4 ps, since every new buffer beside those flops was moved away again. Commit 8ca8596 keeps one legalization and the fresh report after it.

Not run: the pilot's detailed route, so the reroute's give-back with the fixed mix is first seen in route-18. The tail flops' slew is left to the threshold swap; the flops cannot be resized, because the scan flops are kept off the resizer's list.
