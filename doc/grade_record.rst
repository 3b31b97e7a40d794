Grade record
============

The block is closed with a long-life grade, which three scripts in ``grade/`` apply to the copy of the ASAP7 platform that the flow builds on. We record here what each of them changes, what it costs, and what we measured on the final database of route-08, the release 1.0 run of commit 48ea8a4. The timing figures come from ``scripts/grade_record.tcl``, which reads that database with the parasitics that ``make views`` extracts. That extraction is the one sign-off makes, and its SPEF equals sign-off's ``SS.spef`` of route-08 apart from the date line. The read took the mode constraints of commit 48ea8a4, which the current checkout holds unchanged, and the setup and hold figures with the grade in force came out equal to those that sign-off reports for route-08. Every figure is from route-08.

Route-08's final database and its DEF lack the router's patches, because the final stage extracted the wires before it wrote them (fixed by commit 68aa814, tried in scratch runs only). The parasitics and the shape counts below are taken without the patches.

Aging
-----

``grade/aging.tcl`` leaves the Liberty copies as they are and adds a late derate of 1.06 on top of the 5% OCV, which the mode constraints source. Every cell then takes 1.113 late and 0.95 early, and the SRAM macros 1.166 late and 0.90 early, since their views are typical only. Net derates stay at 1.05 and 0.95.

We timed route-08's final database at SS in ``func`` mode twice in one session, first with the grade and then with the late cell derates set back to 1.05 (1.10 on the macros).

.. list-table:: Aging at SS, route-08 final database, extracted parasitics
   :header-rows: 1

   * - Figure
     - With aging
     - Without aging
     - Cost
   * - setup WNS
     - -100.9 ps
     - -32.4 ps
     - 68.5 ps
   * - setup TNS
     - -79.6 ns
     - -1.9 ns
     - 77.7 ns
   * - setup endpoints below 0
     - 2,226
     - 218
     - 2,008
   * - hold WNS
     - +13.2 ps
     - +23.2 ps
     - 10.0 ps
   * - hold TNS
     - 0.00 ns
     - 0.00 ns
     - none
   * - hold endpoints below 0
     - 0
     - 0
     - none

Hold pays too, because the late derate lengthens the capture clock path of every hold check, although no hold check at SS misses either way. With aging, TT gives setup +128.7 ps and hold +5.5 ps, and FF setup +207.6 ps and hold -0.8 ps at three endpoints (route-08). We did not time TT and FF without aging, or ``shift`` mode, and the figures say nothing about what the flow would have built without the derate, since its repairs aimed at the derated timing.

Transitions
-----------

``grade/transitions.tcl`` lowers every ``max_transition`` of the Liberty copies to 75 ps on data pins and 50 ps on clock pins. The kit gives 320 ps on the standard cell pins and 227 ps on the SRAM pins, and its SIMPLE libraries have a default of 4,000 ps. On a fresh copy of the platform it lowered 6,879 limits in 88 files. The mode constraints set the same two limits with ``set_max_transition``.

We counted the pins over their limit at each corner on route-08's final database with extracted parasitics. A pin whose tightest limit is the clock limit counts as a clock pin. Where no clock pin is over, the table gives the worst register clock pin.

.. list-table:: Pins over the transition limits, route-08 final database
   :header-rows: 1

   * - Corner
     - Data pins over 75 ps
     - Worst data slew
     - Clock pins over 50 ps
     - Worst clock slew
   * - SS
     - 221
     - 110.4 ps at ``place43829/A``
     - 2
     - 52.6 ps at ``u_aligner.u_transport_gate.u_icg_copy_16/CLK``
   * - TT
     - 23
     - 84.6 ps at ``place38725/A``
     - 0
     - 29.8 ps at ``u_payload_line.g_stage[3].data[231]`` (CLK)
   * - FF
     - 25
     - 84.9 ps at ``_79630_/B``
     - 0
     - 27.6 ps at the same pin

Sign-off's ``electrical`` check of route-08 reports 221, 23 and 25 pins over at SS, TT and FF, equal to our data counts. We did not read whether it counts clock pins, and the two clock pins over at SS are not in its figure. Its ``clocks`` check judges clock slew at TT, finds no pin over (worst 29.8 ps at the same register), and fails only because the pending list of commit 48ea8a4 still names it.

The repair that meets these limits is ``repair_design`` at four points of the flow. The flow logs of route-08 give what it added:

.. list-table:: Electrical repair in route-08
   :header-rows: 1

   * - Stage (log)
     - Slew violations found
     - Buffers added
     - Cells resized
     - Area
   * - placement (``place.log``)
     - 569
     - 1,307 in 569 nets
     - 79
     - +0.5%
   * - clock tree (``cts.log``)
     - 406
     - 441 in 402 nets
     - 90
     - +0.3%
   * - global routes (``grt.log``)
     - 1,144
     - 1,388 in 622 nets
     - 534
     - +0.5%
   * - after hold repair (``grt_hold.log``)
     - 166
     - 166 in 165 nets
     - 154
     - +0.1%

That is 3,302 buffers and 857 resized cells. The clock stage of route-08 runs no separate repair of clock wires. The timing-driven global placement runs its own repair on a virtual netlist (3,732 and then 2,527 slew violations), whose buffers are not kept. We did not measure how many of these buffers the kit's 320 ps limit would have needed, which takes a flow run without the grade, and the worst slews were not traced to their nets.

Clock trunk layers
------------------

``grade/trunks.tcl`` records M6 and M7 as the trunk layers in the platform copy. The global and detailed routers then keep every clock net above the final buffer level to M6 and M7 (``set_routing_layers -clock``), while the leaf nets use the signal layers.

``scripts/check_clock_layers.py`` on route-08's final DEF and its list of 128 trunk nets (``trunks_slow.txt``) gives the trunk wire by layer. That list was made under the earlier rule, which counted a net as a trunk only when every load was a buffer or an inverter. It leaves out every net that feeds a clock gate, which the specification (Clock tree) now counts as a trunk, so the figures below cover only part of route-08's trunks.

.. list-table:: Trunk wire by layer, route-08 final DEF
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Length (um)
     - 21.9
     - 78.4
     - 75.2
     - 62.3
     - 2,186.1
     - 2,335.0

Of these 128 nets, 21 run more than the 3 um of pin access below M6 (3.1 to 5.9 um), so the check fails, and 237.8 um of trunk wire lies on M2 to M5 in all.

The grade's cost is the upper-layer capacity that the trunks take from the 256-bit payload, which crosses the block from west to east in the middle band between the macro rows (y 86.16 to 159.00 um). ``scripts/grade_tracks.py`` counts, at every cut across the tracks, the tracks on which a shape leaves no legal wire. Of the 128 trunk nets, 13 carry the tree builder's rule of double spacing, so each of their wires takes three tracks. Note that the via stacks under each M9 strap land on M6 and M7 at every rail, so the supply takes tracks on both layers too.

.. list-table:: Tracks at the narrowest cut, route-08 final DEF
   :header-rows: 1

   * - Layer
     - Tracks
     - Taken by supply
     - Taken by trunks
     - Supply and trunks
     - Left for signals
     - Free of any wire
   * - M6, vertical cuts through the band
     - 1,138
     - 320
     - 18 (x 68.5 um)
     - 329
     - 809
     - 643 (x 62.8 um)
   * - M7, horizontal cuts in the band
     - 2,563
     - 121
     - 30 (y 147.1 um)
     - 149
     - 2,414
     - 2,181 (y 141.2 um)

At its narrowest cut M6 leaves 809 tracks for signals, 3.2 times the 256 that the payload needs, and 643 of them carry no wire in route-08. Each figure is the worst cut of its own column, so the columns need not add up. We did not measure what the layer rule costs in timing or area, which takes a run without it.

Running the record again
------------------------

The timing read runs at one corner a session, from the project's root, after ``make views`` has written the SPEF:

.. code-block:: text

   BLOCK_DIR=flow/kofu_tme BUILD=build/flow PLATFORM=build/platform GRADE_CORNER=slow \
       openroad -no_init -no_splash -threads 2 -exit scripts/grade_record.tcl
   python3 scripts/check_clock_layers.py build/flow/final.def build/flow/trunks_slow.txt
   python3 scripts/grade_tracks.py build/flow/final.def build/flow/trunks_slow.txt \
       build/platform/lef/asap7_tech_1x_201209.lef build/platform/lef/fakeram_256x128.lef

``GRADE_CORNER`` is ``slow``, ``typical`` or ``fast``, and only ``slow`` reads the timing without aging. ``GRADE_DB`` and ``GRADE_SPEF`` name another database and its parasitics, for example those of a clean clone of the release. The script writes its list of slew violators to ``BUILD``. Each session takes about 2 minutes and 1.8 GB on route-08's database, and ``scripts/grade_tracks.py`` about 11 seconds. The repair counts are read from the stage logs by hand.
