Kofu-TME integration
====================

``kofu_tme`` goes into the chip as a hard block, one instance for each port of the NIC. This note gives what the chip needs to place, power, clock, time, reset and test the two instances. Every figure comes from run route-08, the release 1.0 run of commit 48ea8a4, and from the views written from its final database. The block is not signed off (sign-off reports SIGNOFF FAIL, and the open items stand in ``signoff/pending``). Setup misses by 100.9 ps at SS, hold misses by 0.8 ps at three FF endpoints, and 221 data pins are over the slew limit at SS. The views therefore serve floorplanning and chip timing, and the layout view carries the defects given below.

Views
-----

``make views`` writes every view from the final database of the block (``build/flow/final.odb``) into ``build/flow/views``, and none of them is committed. Every view below was written by ``make views`` from route-08's final database, the one that route-08's sign-off judged, without rebuilding it, and ``scripts/views_check.py`` passed on them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
   * - ``kofu_tme.gds``
     - layout as the final stage streams it, with filler cells, without the router's patches and 28 M2 wire ends
     - none
   * - ``kofu_tme.lef``
     - abstract with pins, supply pins and obstructions
     - none
   * - ``kofu_tme.v``
     - netlist without supply pins, fillers and taps (58,094 instances)
     - none
   * - ``kofu_tme_pg.v``
     - netlist with ``VDD`` and ``VSS``, taps kept and fillers left out (66,014 instances)
     - none
   * - ``kofu_tme.spef``
     - parasitics from sign-off's extraction, 74,387 nets
     - SS, TT and FF
   * - ``kofu_tme_func.sdc``, ``kofu_tme_shift.sdc``
     - constraints of each mode, written for the boundary
     - any
   * - ``kofu_tme_SS.lib``, ``kofu_tme_TT.lib``, ``kofu_tme_FF.lib``
     - timing models of ``func`` mode with the grade's derates
     - one each

The layout of route-08 has two known defects, and sign-off's ``routing``, ``drc`` and ``lvs`` checks fail on them:

- The final stage extracted the wires before it wrote the final database, and the extraction drops the router's patches. The database, its DEF and the GDS hold none of them, so the routing check finds ``Min_Area`` on M2 18,694 times and DRC fails on the spacing and enclosure breaks that follow.
- The stream step lost 28 M2 wire ends, which the database holds and the GDS lacks.

Commits 68aa814 and 43e67ed fix both, but they were tried only in scratch runs on route-08's database, so the release views carry both defects. Sign-off's DRC also marks V6 spacing 10,744 times in the power grid's via arrays. The GDS is therefore not fit for the chip's DRC and LVS. The abstract, the netlists and the SPEF come from the same database, and the effect of the missing patches on the parasitics was not measured.

The GDS holds 425,006 filler cells (``FILLER`` and ``FILLERxp5`` in the L and SL flavours) and 7,920 taps, and no metal fill. The final stage places filler cells only, and its DEF has no fill section. The SRAM macros are empty cells in it, because the kit has no layout for them. The kit's extraction rules have one process corner, so one SPEF serves all three corners. It equals sign-off's ``SS.spef`` of route-08 apart from the date line.

Placement
---------

The outline is 164.052 by 245.16 um with its origin at the lower left, and west and east are its long edges. The parser faces the west edge and the host interface the east edge.

.. list-table:: Pins of route-08's abstract
   :header-rows: 1

   * - Edge
     - Layer
     - Inputs
     - Outputs
     - Span of pin centres
     - Ports
   * - west
     - M4
     - 387
     - 2
     - y 110.08 to 244.38 um
     - ``hdr_*``, ``pay_*``
   * - east
     - M4
     - 131
     - 479
     - y 77.53 to 154.24 um
     - ``cmd_*``, ``dma_*``, ``evt_*``
   * - north
     - M5
     - 68
     - 50
     - x 75.23 to 86.46 um
     - ``clk``, ``rst_n``, ``apb_*``, ``scan_*``

The south edge has no pin. Each pin is 0.084 by 0.024 um at the edge, and ``clk`` and ``rst_n`` are 0.5 um long. In the SS model the data inputs load 0.89 to 13.9 fF (the most at ``cmd_data[88]``), the 48 unread ``hdr_data`` inputs load nothing, and the outputs carry 0.29 to 3.7 fF of the block's own load. Every data port has a buffer of its own, a ``BUFx2``, ``BUFx3`` or ``BUFx4f`` on an input and a ``BUFx3``, ``BUFx4f`` or ``BUFx6f`` on an output. In route-08's DEF half of these buffers sit within 9.6 um of their pin (Manhattan distance), and 32 sit more than 40 um from it, the farthest 73 um from ``cmd_data[45]``.

The two instances may be placed in R0 and MY, and the abstract allows MX and R180 as well (``SYMMETRY X Y``). A rotation would turn the M4 and M5 pins across their layers' directions and is not allowed. A mirror about the y axis swaps the west and east pin sides, so the parser pins of that instance face east and its host pins west. The north pins keep their edge in reverse order along it, at x = 164.052 um less their own x.

The chip routes nothing over the block on M1 to M8, where the abstract obstructs the whole outline. M8 is obstructed as well as M1 to M7, because it carries the straps over the macros and a via landing under every M9 strap at each rail. M9 holds only the supply straps, so the chip can route on M9 between them.

Power
-----

The supply pins are the M9 straps. The M1 and M2 rails and the macros' M4 supply bars reach them in via stacks, and over the macros M8 straps join them as well. The M8 straps are no pins.

.. list-table:: Supply straps of route-08's abstract
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - First strap
     - Extent
   * - ``VSS``
     - M9
     - 22
     - 0.8 um
     - 7.2 um
     - x 3.56 um
     - y 2.12 to 243.04 um
   * - ``VDD``
     - M9
     - 22
     - 0.8 um
     - 7.2 um
     - x 4.76 um
     - y 2.15 to 243.01 um

The chip grid lands on these straps, through V9 from a grid on the Pad layer or with M9 straps of its own on the same x positions that meet the strap ends, which stop about 2.1 um inside the north and south edges. A mirrored instance has its straps at x = 164.052 um less their own x, with ``VDD`` west of ``VSS`` in each pair, so the chip grid follows each instance's own positions.

Sign-off's static IR check of route-08 found a drop of 1.13% on ``VDD`` (7.94 mV) and 1.22% on ``VSS`` (8.56 mV) inside the block, with ideal supplies on the 22 M9 pin shapes of each net and the worst point at the link macro, at the power of sign-off's workload (75.9 mW at TT, 0.7 V). Of the 3% static budget the chip grid therefore has 1.87% on ``VDD`` and 1.78% on ``VSS``, about 12.4 mV. The SRAM power is only what the macros' Liberty views and the sign-off configuration (3 mW a macro) state, 50.0 mW for the nine macros in sign-off's figures, so the block's share is an estimate.

Clocks and timing
-----------------

The block has two clocks, ``clk`` at 1.111 ns (900 MHz) and ``apb_pclk`` at 10 ns, asynchronous to each other. Both run at 10 ns in ``shift`` mode. The chip balances each clock to the block's mean register arrival, because the block's port budgets count from it.

.. list-table:: Clock insertion delay, route-08
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean register arrival in sign-off
     - 291.3 ps
     - 223.1 ps
     - 185.1 ps
   * - ``clk``, earliest and latest sink in the model
     - 201.2 to 357.6 ps
     - 154.0 to 270.8 ps
     - 127.8 to 223.4 ps
   * - ``apb_pclk``, mean register arrival in sign-off
     - 94.6 ps
     - 70.7 ps
     - 57.3 ps
   * - ``apb_pclk``, earliest and latest sink in the model
     - 74.9 to 105.7 ps
     - 56.7 to 76.7 ps
     - 46.2 to 61.4 ps

Sign-off times the clock ports with a ``BUFx4_ASAP7_75t_L`` driver, and the models without one. The models' ranges hold the grade's derates, 0.95 early and 1.113 late, as well as the skew. The earliest ``clk`` sink of the SS model is the clock pin of the SRAM ``u_desc_bank2.u_ram``, one of the four descriptor banks that the tree clocks 61 to 69 ps ahead of the mean on purpose, and the latest is a register (``u_aligner.beat_data[122]``), by a scratch replica of the SS model session. The port registers of ``clk`` lie within 20.0 ps of the mean at SS in route-08's sign-off.

.. list-table:: Port budgets of constraints/func.sdc, from the mean register arrival
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - west
     - ``hdr_*``, ``pay_*``
     - ``clk``
     - 445 ps
     - 445 ps
   * - east
     - ``cmd_*``, ``dma_*``, ``evt_*``
     - ``clk``
     - 555 ps
     - 555 ps
   * - APB
     - ``apb_*``
     - ``apb_pclk``
     - 4,500 ps
     - 4,500 ps
   * - scan
     - ``scan_en``, ``scan_in[15:1]``, ``scan_out``
     - ``clk``
     - 500 ps
     - 500 ps
   * - scan chain 0
     - ``scan_in[0]``
     - ``apb_pclk``
     - 4,500 ps
     - none

Every minimum delay is 0. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 10 fF. In ``shift`` mode every data and scan port has 4,500 ps against its clock, ``scan_en`` included, with ``scan_in[0]`` and ``scan_out[0]`` on ``apb_pclk``, and both resets are held by case analysis. ``kofu_tme_func.sdc`` and ``kofu_tme_shift.sdc`` give these budgets with ideal clocks against the clock at the port, and they name no pin inside the block. They are written by the timer, so they carry none of the reasons that ``constraints/func.sdc`` and ``constraints/shift.sdc`` give for each exception.

Route-08 misses two of these budgets. Timed at SS in ``func`` mode with the extracted parasitics (a scratch read of the final database with the views' SPEF), the worst path from a west input misses setup by 15.6 ps (``pay_valid`` to the enable of the clock gate ``_80707__copy_2``) and the worst from an east input by 17.7 ps (``dma_ready`` to ``u_aligner.out_address[0][53]``). The outputs meet theirs by 305.3 ps (west) and 241.7 ps (east), and every port path meets hold, the closest by 16.7 ps (``cmd_data[78]``).

.. list-table:: Timing models of route-08, worst figure of each interface
   :header-rows: 1

   * - Interface
     - SS
     - TT
     - FF
   * - west inputs, setup and hold
     - 328.7 ps, 226.6 ps
     - 207.0 ps, 176.8 ps
     - 140.3 ps, 153.6 ps
   * - east inputs, setup and hold
     - 221.4 ps, 236.7 ps
     - 150.7 ps, 185.2 ps
     - 113.6 ps, 156.9 ps
   * - APB inputs, setup and hold
     - 141.9 ps, 51.5 ps
     - 90.7 ps, 40.4 ps
     - 65.0 ps, 36.9 ps
   * - west outputs, clock to output at 10 fF
     - 660.9 ps
     - 484.5 ps
     - 384.3 ps
   * - east outputs, clock to output at 10 fF
     - 611.4 ps
     - 448.7 ps
     - 356.5 ps
   * - APB outputs, clock to output at 10 fF
     - 485.8 ps
     - 348.5 ps
     - 270.6 ps

Each model has 535 setup, 533 hold and 513 clock-to-output arcs against the block's clock pins, the clock tree paths of ``clk`` and ``apb_pclk``, and three combinational arcs. These run from ``rst_n`` to ``hdr_ready``, ``pay_ready`` and ``cmd_ready``, because the core reset clears the three ready outputs asynchronously. No other arc runs from an input to an output. The figures count from the clock edge at the block's pin, so they include the insertion delay.

The models carry the grade's derates, so the chip must not derate the block's instances again. ``write_timing_model`` sets the derates of the SDC aside, so each model is written from copies of the Liberty files with their delay tables scaled by the grade's factors and from copies of the SPEF with the resistances scaled by the net derates, read as the early and late views. On route-08's final database these copies time the worst setup path 4.3 ps later at SS than sign-off does with the SDC's derates (-105.2 against -100.9 ps), and the worst hold path 5.0 ps (SS), 4.8 ps (TT) and 2.3 ps (FF) earlier. At TT and FF the worst setup path starts at the input ``dma_ready``, which the model sessions time without a driver, and there the copies give 2.5 ps (TT) and 1.8 ps (FF) more slack than sign-off.

The models leave out the following:

- every path inside the block, among them the crossings between ``clk`` and ``apb_pclk``, the setup misses of route-08 (WNS -100.9 ps at SS) and its hold misses at FF (-0.8 ps);
- ``shift`` mode. The ``scan_in`` arcs are the ``func`` checks at each chain's first flop, and ``scan_en`` and ``scan_out`` have no arc, since they are constant in ``func`` mode;
- the unread ``hdr_data[127:80]`` and the constant ``evt_data[123]`` and ``evt_data[127]``, which have no arc;
- the early clock to output. Each output has one table, the late one, which the chip's hold checks then use as well;
- the clock uncertainty of the block's constraints (33 ps for setup, 8 ps for hold), which the chip's own uncertainty takes over;
- the input transition. The models were written without drivers, so their figures take a sharp edge at each input, and the clock tree paths start at the pin. Output tables run from 1.44 to 92.16 fF, and from 2.88 to 184.32 fF on the 19 outputs with stepped-up buffers (``cmd_ready``, ``dma_valid``, ``dma_last``, ``evt_valid`` and 15 data bits).

No port path of route-08 runs through an SRAM macro. Timing queries on the final database at SS found none, with sign-off's derates and with the models' copies, while the same query without the ports finds internal paths through the macros. The latest sinks of both clocks and the earliest ``apb_pclk`` sink are registers, but the earliest ``clk`` sink is the descriptor bank's clock pin named above, whose load comes from the typical-only SRAM view. The block's inner timing rests on those views as well, for example the walk through the link macro (218 ps clock to output at every corner, times 1.166 late at SS), so those figures are estimates.

The only asynchronous crossings are inside the block, the register bridge and the two reset indications, each through a two-flop synchronizer with a bound of one core period in the block's own constraints. No port is timed against both clocks. The chip must not time paths between ``clk`` and ``apb_pclk`` through the block, must take ``rst_n`` and ``apb_presetn`` as asynchronous (the block bounds them by 1,111 ps from the pin and checks no hold), and must not time ``scan_en`` in ``func`` mode. The models give ``rst_n`` and ``apb_presetn`` a setup arc only, from the recovery checks at their synchronizers, besides the combinational arcs of ``rst_n`` above.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``apb_presetn`` for ``apb_pclk``. Each asserts asynchronously and is released through a two-flop synchronizer on its own clock. Either may be asserted alone or with the other, and each must stay low for at least 40 ns (four ``apb_pclk`` periods, 36 ``clk`` periods), so that the other domain's synchronizer sees it and the register bridge clears both halves of its handshake.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears the core. The lists empty, the blocks return to the pool, the contexts leave the punted state, and the pointers, counts and registers take their reset values, so firmware must set the ring again. ``hdr_ready``, ``pay_ready`` and ``cmd_ready`` fall at once and rise at most 8 cycles after ``rst_n`` rises. ``dma_valid`` and ``evt_valid`` are low from the first ``clk`` edge, and transfers in flight are dropped. The APB side sees the reset within three ``apb_pclk`` cycles, and an access that the core has not acknowledged completes with ``apb_pslverr``.
   * - ``apb_presetn``
     - Clears the APB side of the register bridge. The core keeps its state and traffic goes on. An access in flight is performed at most once, and the APB outputs are 0 while ``apb_presetn`` is low.

Scan
----

The block has 16 scan chains with ``scan_in[i]`` and ``scan_out[i]`` on the north edge. ``scripts/scan_chains.py`` traced them on the route-08 netlist of the views.

.. list-table:: Scan chains of route-08
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``apb_pclk``
     - 85
     - inverted
   * - 1, 11
     - ``clk``
     - 951 each
     - inverted
   * - 2 to 5, 7 to 10, 12 to 15
     - ``clk``
     - 952 each
     - same
   * - 6
     - ``clk``
     - 953
     - inverted

That is 14,364 flops. The four reset synchronizer flops are not on a chain, since the kit has no scan flop with an asynchronous reset. No chain mixes clocks, so there is no lockup latch.

``scan_en`` high selects the scan input of every flop and opens every clock gate, and ``scan_out`` is 0 while ``scan_en`` is low. The tester changes ``scan_en`` only between shift and capture with both clocks stopped, and holds both resets inactive while the chains shift. In functional operation ``scan_en`` is held low. The shift of all 16 chains passes on route-08's final netlist in Verilator (``runs/route-08.rst``).

In ``shift`` mode the constraints hold the ``SE`` pin of every scan flop at 1 and leave ``scan_en`` itself free, because OpenSTA passes no clock edge through a clock gate whose ``SE`` is held at 1. The flops behind the clock gates, and the scan outputs of the chains that end on them, are therefore timed in ``shift`` mode, and ``scripts/check_constraints.tcl`` fails on any unconstrained endpoint in either mode. ``scan_en`` keeps the scan ports' budget, which bounds its hold at the clock gates and the scan output gates, and its setup is not timed.

Sign-off's ``shift`` figures of route-08, 575.9 ps of setup slack at SS and hold 0.8 ps short at FF as in ``func`` mode, were taken with ``scan_en`` held at 1. They cover the ungated flops and the ports only, not the flops behind the clock gates.

The grade on a fresh platform
-----------------------------

The block is timed with the grade applied. The three scripts change a copy of the installed ASAP7 platform (the Makefile's ``KIT``) and never the kit itself, because the transition script writes each Liberty file anew in place of the copy's link:

.. code-block:: text

   cp -rs $KIT COPY
   mkdir -p COPY/grade
   tclsh grade/aging.tcl COPY
   tclsh grade/transitions.tcl COPY
   tclsh grade/trunks.tcl COPY

The Makefile's ``platform`` target runs the same steps. On a fresh copy they print the late derates (1.113 on cells, 1.166 on macros) and ``transitions: 88 Liberty files, 6879 limits lowered to 75.0 ps data and 50.0 ps clock`` in about 2 minutes, and leave their records in ``COPY/grade``, which equal those of route-08's platform copy. The aging derate itself lives in the mode constraints, which source ``grade/aging.tcl``. ``doc/grade_record.rst`` gives what each script costs.
