route-08: the gate-level tree routed to convergence, with sign-off
=================================================================

Run route-08 is ``make signoff SIGNOFF_ARGS=--record`` of commit 48ea8a4 on a clean clone, with the Makefile's defaults (four threads for the flow stages, 14 for detailed routing and the final stage, ``ROUTE_ITERATIONS`` 64, ``ECO_ROUNDS`` 0). The clone began at commit 8d5d18c. Its global-route stage was stopped six minutes in, the clone moved to 268992e, whose changes touch only the global-route and hold stages, and ``make`` went on from there. Synthesis, floorplan, placement and the tree stage kept their stamps, so their inputs were the same at both commits. During detailed routing the clone moved to 48ea8a4, which changes only the bench and the sign-off configuration (run sim-03), so the sign-off ran with the new bench. It is the first routed run of the gate-level clock tree and the release 1.0 run.

Stages before detailed routing
------------------------------

.. list-table:: Setup at SS, estimated wires
   :header-rows: 1

   * - Stage
     - route-07
     - route-08
   * - cells after synthesis
     - 51,403 (route-06)
     - 50,918
   * - detailed placement, WNS / TNS
     - -1.0 ps / -0.001 ns (route-06)
     - -53.4 ps / -24.8 ns
   * - first global route, WNS
     - -162.8 ps
     - -222.3 ps
   * - cells over capacity after the first global route
     - none
     - none
   * - after the electrical repair on global routes, WNS
     - -125.5 ps
     - -147.6 ps
   * - after setup repair, WNS
     - -46.8 ps
     - -97.1 ps
   * - after hold repair and the electrical repair behind it, WNS / TNS
     - -46.8 ps / -19.6 ns (no repair behind hold)
     - -101.1 ps / -107.1 ns
   * - hold cells, endpoints left below 0 ps
     - 2,241, none
     - 2,597, none (worst +4.6 ps)
   * - pins over the slew limit at SS, global routes
     - 907 data, 1 clock
     - 2 data, 2 clock

The placement of this commit differs from route-06's only by the withdrawn ``apb_presetn`` gate, and its setup repair began at -278.2 ps with 3,785 endpoints below 0 (route-06: -229.9 ps, 2,731) and stopped at -53.4 ps, the worst path the APB command counter's carry. The electrical repair after hold, which route-07 lacked, brings out delay that slew had hidden before: the 134 um net of ``u_descriptor.read_slot[0]`` was at 130 ps of slew in route-07 and now has two repeaters.

Worst endpoint groups on the global routes after hold repair (a scratch read of ``grt.odb`` at SS, grouped by register name):

.. code-block:: text

    -101.1     5 u_apb_regs.access_address[*]/QN -> u_apb_regs.command_count[*]/D
     -97.1    38 u_descriptor.read_slot[*]/QN -> u_descriptor.delivery_address[*]/D
     -89.7   112 u_descriptor.release_slot[*]/QN -> ICG_copy_1/ENA
     -85.1   148 u_descriptor.release_slot[*]/QN -> ICG/ENA
     -77.3    46 u_descriptor.release_valid/QN -> ICG/ENA
     -76.1  1024 u_descriptor.release_slot[*]/QN -> u_slot_valid.valid[*]/D
     -58.9   512 u_descriptor.release_slot[*]/QN -> u_context_table.punt_count[*]/D
     -22.8     1 dma_ready -> ICG_copy_1/ENA

Three causes remain in the RTL. The slot release (``u_descriptor.release_slot``) fans out through the slot-clear select to the 1,024 slot valid bits, the context table and the clock gate enables of both. The descriptor read path runs from the read slot through the bank read data to a ripple carry of the delivery address. The APB command counter's increment is a chain of OR gates. ``dma_ready`` reaches the aligner's gate enables through eight repeaters along the DMA edge, against an ICG setup time of 86 ps.

Clock tree on the global routes
-------------------------------

The new step split two tree nets, ``clknet_6_20__leaf_clk`` (48.2 ps) and ``clknet_6_21__leaf_clk`` (73.6 ps). ``scripts/check_clock.tcl`` on ``grt.odb`` (scratch read):

.. code-block:: text

   clock clk slow: 14290 sinks, insertion delay 316.9 to 361.9 ps (mean 342.5), skew 45.0 ps, worst slew 53.6 ps at u_aligner.u_transport_gate.u_icg_copy_16/CLK
   clock clk fast: 14290 sinks, insertion delay 201.9 to 231.3 ps (mean 217.1), skew 29.5 ps, worst slew 50.3 ps at u_aligner.u_transport_gate.u_icg_copy_16/CLK
   clock: global route of the trunks, M1 0.0 um, M2 0.0 um, M3 0.0 um, M4 0.0 um, M5 0.1 um, M6 2260.7 um, M7 2445.4 um

The worst clock slew is now on a net that a clock gate drives, the aligner's transport gate and the inner gates below it, which the split leaves alone, since it takes buffer-driven nets only.

Detailed routing
----------------

The router converged. Its eight passes (14 threads, 52.5 minutes, 32.7 GB at the peak) left these violations:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 24,395
     - 4,645
     - 4,299
     - 198
     - 21
     - 5
     - 5
     - 0

Route-05 stopped at its cap after two passes with 8,304. The first global route without overflow and the clock gates at their registers (runs place-07, cts-02) are what changed in between.

Sign-off
--------

``SIGNOFF FAIL kofu_tme (not signed off): 21 passed; failed: clocks; open: routing, drc, lvs, slack, electrical``

.. list-table:: Sign-off figures against route-05
   :header-rows: 1

   * - Item
     - route-05
     - route-08
   * - setup at SS, WNS / TNS / endpoints
     - -479.1 ps / -357.5 ns / 3,216
     - -100.9 ps / -79.6 ns / 2,226 of 31,120
   * - hold, worst and endpoints below 0
     - -46.7 ps at FF, 31 at SS and 93 at FF
     - -0.8 ps at FF, 3 at FF (``u_payload_line.g_stage[4].data[110]`` to ``g_stage[5]``), none at SS
   * - pins over 75 ps at SS, TT, FF
     - 2,623, 344, 308
     - 221, 23, 25 (worst ``place43829/A`` 110.4 ps at SS)
   * - clock pins over 50 ps at TT
     - 12 (worst 272 ps)
     - none (``clocks`` passes, so its pending row goes)
   * - routing items failed
     - 45 of 49
     - 16 of 21 (``Min_Area`` on M2 18,694, corner spacing on M3 4,587 and M4 1,867)
   * - DRC items failed (85 of 425 windows)
     - 20 of 22
     - 7 of 9 (V1 enclosure by M2 17,910, V6 spacing 10,744, M3 corner spacing 1,551, M2 corner spacing 281)
   * - LVS
     - 281 shorts, 10 M2 shapes missing from the GDS
     - no short, 28 M2 shapes missing from the GDS
   * - static IR drop
     - passed
     - 1.22% (8.6 mV)
   * - power
     - not read
     - 75.9 mW
   * - mutants caught (all logic, control logic)
     - 26 of 30, 16 of 20
     - 29 of 30, 18 of 20
   * - cells, utilization, wire
     - 77,321, 62%
     - 72,847, 61.2%, 623,381 um and 788,225 vias

The worst setup path is the descriptor read of the RTL list above, ``u_descriptor.read_slot[0]`` to ``u_descriptor.delivery_address[63]``. The worst data slews sit on repeaters of long nets (``place43829``) that the electrical repairs saw on global routes only.

Three causes behind the layout items
------------------------------------

- The final stage extracted the wires before it wrote the final database, and ``extract_parasitics`` drops the router's patches from the wires it reads. The routed database holds 116,068 patches, and a DEF written after an extraction held none (scratch run on ``route.odb``). The routing check's ``Min_Area`` failures on M2 to M6 and most corner spacings follow from that, and the check says as much (``no wire has a patch: extract_parasitics drops them``). The extraction also rewrote every wire as joined paths. Commit 68aa814 extracts on a copy of the database in a process of its own.
- The 28 missing M2 shapes are the ends of wire segments behind a router stub of extension 0. The database gives each segment its own square end, and the DEF reader of the stream step gave the joined path only the extensions of its end points. At 80.934 23.643 um the database holds M2 from x 80.931 to 81.018 um and the GDS held it from 80.937 um. Commit 43e67ed streams from a copy of the DEF with one segment a statement (``scripts/def_stream.py``), and sign-off's ``lvs`` check on route-08's database with that GDS passed (scratch run). With the extraction moved, the final DEF holds one segment a statement already.
- V6 spacing (10,744) sits in the power grid's via arrays between M6 and M7, where the check advises a wider cut pitch in ``add_pdn_connect``. It is a floorplan-stage change and was not made.

The final stage again, on route-08's routed database
----------------------------------------------------

In a copy of route-08's build, the final stage of commit 68aa814 (extraction on a copy of the database, ``ECO_ROUNDS`` 0, 14 threads) and the stream step of commit 43e67ed ran again on ``route.odb``, followed by ``signoff run --only routing,drc,lvs``. The final DEF kept all 116,068 patches and the timing before the ECO was the same (-100.9 ps, TNS -79.6 ns, hold -0.8 ps at FF, 223 slew violators at SS).

.. list-table::
   :header-rows: 1

   * - Check
     - route-08
     - final stage again
   * - ``routing``
     - 16 of 21 items fail
     - every item passes (the check asks for its pending row to go)
   * - ``lvs``
     - 28 M2 shapes missing from the GDS
     - passes
   * - ``drc`` (85 of 425 windows)
     - 7 of 9 items fail
     - 2 of 5 fail: V6 spacing (10,744) and V1 corner spacing with end caps (2)

The V6 markers sit in the power grid's via stacks, whose default cut pitch puts the V6 cuts 34 nm apart against the deck's 45 nm. Commit c17d3ef gives the stacks an 80 nm cut pitch, and a scratch run of the power grid stage on route-08's floorplan wrote V6 arrays with 48 nm between cuts. It has not been through DRC, since that needs a new layout.

Project checks of the final layout
----------------------------------

.. code-block:: text

   cells 80767: LVT 78418, SLVT 2349 (2.9%), RVT 0; utilization 61.2%
   clock clk slow: 14290 sinks, insertion delay 297.5 to 341.8 ps (mean 323.0), skew 44.3 ps, worst slew 52.6 ps at u_aligner.u_transport_gate.u_icg_copy_16/CLK
   clock clk fast: 14290 sinks, insertion delay 189.0 to 217.6 ps (mean 204.5), skew 28.7 ps, worst slew 49.7 ps at u_aligner.u_transport_gate.u_icg_copy_16/CLK
   trunks: 128 nets, M2 21.9 um, M3 78.4 um, M4 75.2 um, M5 62.3 um, M6 2186.1 um, M7 2335.0 um
   check_clock_layers: 21 trunks off M6 and M7
   SCAN SHIFT PASS: 16 chains
   XCHECK PASS: 23 control outputs known after reset, 4 reset rules met

Skew meets the 60 ps target at both corners on extracted wires for the first time (route-05: 194.2 and 150.3 ps). The insertion delay at SS reaches 341.8 ps, over the 300 ps that the specification's derate budget allows. The clock slew check fails on the aligner's inner gates at 52.6 ps (fixed on global routes by commit a446496, not yet in a full run). The 21 trunks that fail the layer check run 3.1 to 5.9 um below M6, in short pieces at their pins, against the 3 um allowance.

Not run
-------

No ECO round ran (``ECO_ROUNDS`` 0), so the routed database carries the setup, hold and slew misses above. The fixes of commits 43e67ed, 68aa814 and a446496 came after this run and were tried only in scratch runs on its database.

Release run
-----------

``signoff run signoff/kofu_tme.toml --release`` on the same clone and database, started while the ``make signoff`` run was still in its checks:

``SIGNOFF FAIL kofu_tme (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical, record``

At a release nothing may stay open, so the items of ``signoff/pending`` fail here. Its figures equal those of the ``make signoff`` run. The ``record`` check compared this run with ``runs/signoff.csv`` as it stood before route-08 wrote its figures, that is with route-05's, and failed on five figures that moved: setup slack (-0.479 to -0.101 ns), hold slack (-0.047 to -0.001 ns), power (77.9 to 75.9 mW), wire length (699,472 to 623,381 um) and excepted endpoints (336 to 342). Coverage at the release bars, by the design's own bench alone, is 99.8% of lines and 99.7% of branches, and the mutants check catches 96.7% and 90.0%.
