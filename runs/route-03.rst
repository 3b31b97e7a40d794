route-03: padded placement, register leaves on the gate tree, and the first routed database
============================================================================================

Run route-03 is the flow of commit 58d07fc in a fresh clone, four threads for the stages up to hold repair and fourteen for detailed routing and the final stage. Every stage ran again, since ``flow/kofu_tme/setup.tcl`` is an input of each; synthesis and the floorplan wrote the same netlist and database as route-02, byte for byte. It differs from route-02 in three ways:

- placement pads every cell: one site on each side in global placement, one site to its right in every legalisation (``set_placement_padding``), at the same density of 0.62;
- the ungated register leaves hang on the clock gate tree (``flow/kofu_tme/clock.tcl``, described in the specification under Clock tree), in place of a tree of their own;
- the global router works with adjustments per layer (M2 0.40, M3 0.30, M4 0.15, M5 to M7 0.10) in place of 0.10 on every layer.

Detailed routing stops after its first pass (``ROUTE_ITERATIONS=0``), and the ECO stage only extracts and reports (``ECO_ROUNDS=0``), so that a routed database, its GDS and a whole sign-off run exist within the session. The routed block is therefore not clean, and every figure below that comes after detailed routing is from a layout with the violations listed.

Choice of placement
-------------------

Four placements of the same netlist were compared at detailed placement, with ideal clocks and placement estimates, and by the fill of 10 um bins over the area that no macro touches (150 bins; a bin's fill is its standard-cell area, taps and fillers left out). The fill was counted by a scratch script, not by the flow.

.. list-table:: Placements compared (detailed placement)
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Median bin
     - Fullest bin
     - Bins under 5%
   * - route-02: density 0.62, no padding
     - -36.9
     - -1.0
     - 60%
     - 76%
     - 37
   * - density 0.50, padding
     - -94.8
     - -68.3
     - 48%
     - 58%
     - 0
   * - density 0.56, padding
     - -86.9
     - -20.3
     - 50%
     - 62%
     - 10
   * - density 0.62, padding (this run)
     - -73.2
     - -9.1
     - 54%
     - 68%
     - 20

Counted the same way, route-02's database after hold repair had a median bin of 66% and its fullest at 97%, with 25 bins above 80%: the tree, the repairs and the delay cells add about 20 points where the registers gather. The padding at 0.62 was taken as the smallest loss of setup slack that still leaves room for that growth; it costs 36 ps of WNS and 8 ns of TNS at placement against route-02. This run's database after hold repair has a median bin of 61% and its fullest at 90%, with 14 bins above 80% and none above 90%.

With the adjustments of this run, global routes of the placed databases (a scratch script, no tree) had no overflow: 45 s for the placement at 0.50 with M2 0.5 and M3 0.35, where M2 used 41% and M3 50% of the tracks that the adjustments leave.

Clock tree
----------

The change to the tree was measured first on route-02's placement, in the tree stage alone (placement estimates, SS, both corners for hold, a scratch count of the endpoints below 5 ps):

.. list-table:: Tree stage on route-02's placement
   :header-rows: 1

   * - Tree
     - WNS (ps)
     - TNS (ns)
     - Hold endpoints below 5 ps
   * - ungated tree of its own (route-02)
     - -152.3
     - -139.2
     - 8,240 (5,121 at ``SI``), worst -143.9 ps
   * - ungated leaves on the gate tree
     - -122.4
     - -28.2
     - 8,272 (5,103 at ``SI``), worst -160.8 ps

The tree stage hung 288 ungated leaf buffers on the gate tree and removed 42 buffers of the ungated tree that were left without load. The medians came out at 502.0 ps behind gates and 494.4 ps ungated, within the 15 ps, with one stand-in buffer. The setup gain comes from the clock paths that gated and ungated registers now share. The hold count did not fall: most misses are scan paths (``SI``), where neighbouring flops of one chain sit on different leaves.

In this run the tree stage gave medians of 526.3 ps behind gates and 534.1 ps ungated.

Global routing and hold repair
------------------------------

.. list-table:: Timing at global route (SS setup, global-route parasitics)
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ns)
   * - after the tree stage (placement estimates)
     - -170.3
     - -123.9
   * - after the first global route
     - -262.2
     - not read
   * - after electrical repair
     - -218.5
     - not read
   * - after setup repair of the worst endpoint
     - -163.8
     - not read
   * - after hold repair (9,642 delay cells)
     - -164.0
     - -178.0

The balance on the global routes found the medians at 562.4 ps behind gates and 562.9 ps ungated and added nothing. The first global route's congestion report names two gcells over capacity, one by 2 tracks at x 17.7 um, y 153.3 um, and one by 188 at x 67.3 um, y 133.4 um; that route ended without error, and the incremental routes after the repairs wrote no congestion report.

Hold repair found 8,521 endpoints below its 5 ps margin (worst -176.2 ps) and put in 8,173, 1,112, 343 and 14 cells in its first four rounds, 9,642 in all. 331 endpoints stayed below 0 ps (worst -110.1 ps, hold TNS -9.8 ns), each without the setup slack for another cell; 313 of them are bits of ``u_context_table.punt_count``, whose endpoints also miss setup. Route-02 had left 70 such endpoints, worst -25.3 ps: this placement is slower, and the punt counters lie where the padding spread them.

Detailed routing
----------------

The detailed routing stage started at 11:00 with fourteen threads. Pin access took under five minutes, and the first pass 48 min 46 s, peaking at 31.9 GB, with 31,063 violations left (route-02: 49,066 after 1 h 38 min with eight threads):

.. list-table:: Violations after the first pass
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - M5 to M7
     - Vias
   * - end-of-line keep-out
     - 7,497
     - 1,371
     - 1,178
     - 352
     - 0
   * - short
     - 2,256
     - 2,585
     - 308
     - 350
     - 153
   * - metal spacing
     - 682
     - 2,556
     - 533
     - 971
     - 0
   * - recheck
     - 3,960
     - 2,556
     - 753
     - 171
     - 0
   * - end of line
     - 1,300
     - 465
     - 246
     - 69
     - 0
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 688

(M1 adds 46 spacing and 17 recheck violations.) The wire came to 664,568 um, 40% of it on M3 (263,415 um) and 17% on M2 (112,734 um), with 880,071 vias. The stage then stopped, as ``ROUTE_ITERATIONS=0`` asks, and wrote the routed database.

The final stage (fourteen threads) extracted the wires with the kit's extraction rules and reported, with both corners loaded: setup WNS -176.5 ps and TNS -137.3 ns, hold WNS -99.7 ps and TNS -8.2 ns. Reading back its parasitics file gave over 1,000 warnings (STA-1652) of the kind ``pin clock_leaf_delay_10:8 not found``: the stand-in buffers and their output nets had the same names, so nodes of those nets were read as pins, and those nets' parasitics are incomplete in that report. The nets are now named ``clock_leaf_delay_net_N``; no run has been made with the change. The final stage run again with the renaming step (see Sign-off) read its parasitics without a warning and reported setup WNS -182.6 ps and TNS -137.3 ns, hold WNS -99.8 ps and TNS -8.2 ns; these are the run's figures on extracted wires. The stage placed 418,457 fillers and wrote the GDS (the SRAMs stay empty cells) at 11:57.

Scratch reads of the database after hold repair, placement estimates (``scripts/check_clock.tcl`` and a sink list): the clk sinks arrive from 372.9 to 657.2 ps at SS (skew 284.3 ps, against 134.2 ps in route-02), with 11,532 of 14,283 sinks between 550 and 600 ps. The earliest are four ``u_aligner.queue_occupied`` registers at 390 ps, whose leaf hangs on a gate-tree leaf net that arrives early, and registers of ``u_apb_regs`` at 480 ps, whose leaf was not moved and stays on what is left of the old ungated tree. The latest, at 650 to 672 ps, sit behind buffers that the long-wire repair put on gated leaf nets of ``u_payload_line``. The worst clock slew is 84.9 ps at the input of ``clock_leaf_delay_107``. The sink list also showed 2 of the 309 stand-in buffers hung on a net behind a clock gate (a gate clocked through another gate): the registers of those two leaves, among them ``u_event.in_flight`` and ``u_event.next_done``, are gated in this run's netlist, which changes the function. ``flow/kofu_tme/clock.tcl`` now leaves such gates out of the choice; no run has been made with the fix.

Sign-off
--------

A first whole sign-off run on this database and GDS began at 14:10 (``signoff run signoff/kofu_tme.toml --out build/signoff-full --record``, in the main checkout with the build folder of this run). Seven checks stopped with an error, since Yosys could not read the final netlist: the cell ``clock_leaf_delay_0`` had the name of a wire declared before it (``rtl``, ``structure``, ``crossings``, ``equiv``, ``gatesim`` on the final netlist, ``power`` and ``ir``). Before it was stopped at 14:20, it had passed ``lock``, ``size``, ``placement``, ``grid``, ``bench`` and ``coverage``, and ``lvs`` had failed with 1,736 shorts (the router's first pass left them) and 42 database wires, vias or pins on M2 missing from the GDS, at x 15.954 um and 159.594 um among others; that cause was not read.

The ECO stage now renames every net that carries an instance's name (commit 538e7cf; 309 nets here). Since the tree-stage fix of commit 0d99271 would have made make rebuild from the tree stage, the final stage and the GDS were run again by hand on this run's routed database, with the commands and settings of the Makefile (``flow/lib/finish.tcl`` at fourteen threads, ``ECO_ROUNDS=0``, then ``def2stream.py``), and the whole sign-off command ran again on the result from about 14:25.

The check lines of that run, as the command printed them (figures and open items are in its report, ``build/signoff-full/report.json``, and in ``signoff/pending``):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  crossings    7 of 7 items passed, 202 s
    PASS  bench        16 of 16 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 328 s
    FAIL  equiv        5 of 6 items passed, 646 s
    FAIL  gatesim      21 of 24 items passed, 766 s
    FAIL  lvs          5 of 7 items passed, 774 s
    PASS  parasitics   3 of 3 items passed, 917 s
    FAIL  electrical   6 of 13 items passed, 917 s
    OPEN  slack        32 of 39 items passed, 926 s
    PASS  corners      11 of 11 items passed, 926 s
    PASS  grid         7 of 7 items passed, 957 s
    PASS  power        4 of 4 items passed, 1118 s
    FAIL  drc          2 of 28 items passed, 1331 s
    PASS  mutants      2 of 2 items passed, 1394 s
    PASS  ir           2 of 2 items passed, 1640 s
    PASS  macros       11 of 11 items passed, 1641 s
    FAIL  rtl          4 of 6 items passed, 1843 s
    FAIL  routing      4 of 50 items passed, 2250 s
    PASS  exceptions   3 of 3 items passed, 3095 s
    PASS  constrained  19 of 19 items passed, 3097 s
    OPEN  clocks       11 of 16 items passed, 3097 s
    PASS  sdc          23 of 23 items passed, 3100 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kofu_tme (not signed off): 19 passed; failed: gatesim, equiv, rtl, routing, drc, lvs, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record


Read from the run's check lines: the worst hold path at every corner starts at ``u_core_reset.reset_out_n`` (the core reset synchronizer, a ``DFFASRHQNx1`` and no scan flop) and ends at ``u_context_table.punt_count[244]``, and ``clocks`` finds that synchronizer clocked at 384.5 ps against a mean of 489.4 ps at SS on the extracted layout (the one port register over its 55.6 ps). The stand-in step moves only leaves that drive scan flops alone, so that register stays early; an early launch of the reset is what the 313 ``punt_count`` hold misses have in common, as far as these lines show. ``clocks`` also finds 2 clock pins over 50 ps of slew at TT (57.98 ps at ``u_payload_line.g_stage[4].data[57]``). ``routing`` fails 46 of its 50 items, with corner spacing on M1 to M3 (6,514 on M3) among them. The run wrote ``runs/signoff.csv`` (``--record``): setup slack -0.182625 ns, hold slack -0.099788 ns, 62,222 timed endpoints, power 77.43 mW on the bench's workload, wire 664,568 um, cell area 12,004.6 um2.

The project's own checks of the final layout (``make final-checks``: cells and Vt mix, floorplan, clock skew and trunk layers on the final database, scan shift and the four-state check on the final netlist) were not run on this layout in the session.

Trials on the side
------------------

- The first detailed route of route-02's database was started again with ``-droute_end_iter 1``, to get a routed database early. Its first pass repeated route-02's exactly (49,066 violations, the same table), which shows that the router repeats at a fixed thread count. The router then began its second pass, since the cap names the last pass and not the number of passes, and the run was stopped. ``ROUTE_ITERATIONS`` is documented so in the Makefile.
