route-29: descriptor banks on a clock chain of their own
========================================================

Run route-29 is ``make final`` (``THREADS`` 4, ``ROUTE_THREADS`` 14) from an empty build on the RTL of 5e64319 with the flow of 4d75c88. It answers route-28's two clock pins over the 50 ps limit.

Cause
-----

Route-28's tree stage was rebuilt from the same placement, which repeated exactly (-0.3 ps after placement). The stand-ins of ``u_desc_bank2`` and ``u_desc_bank3``, whose clock pins sit at (107, 3) and (114, 3) um on the south edge, were tapped on ``clknet_5_8_0_clk``. That net also drove two level-6 buffers at y 47 and 78 um, so the rule that moves tree buffers towards their loads stood ``clkbuf_5_8_0_clk`` at (116, 49) um, 73 um from its driver. On the global routes the split step then gave ``clknet_5_8_0_clk`` (48.0 ps) a second driver, ``clock_split_21``, amid its far loads at (138, 46) um, in its second pass. That hung a second long branch on ``clknet_3_2_0_clk``, and the third pass, the last, did not judge the nets again.

.. code-block:: text

   clock: clknet_5_8_0_clk at 48.0 ps, 2 of 5 loads to clock_split_21
   clkbuf_5_8_0_clk/A BUFx16f_ASAP7_75t_L at (115.8, 48.7) slew 61.4 on clknet_3_2_0_clk (6 loads)
   clock_split_21/A BUFx16f_ASAP7_75t_L at (138.1, 45.8) slew 59.6 on clknet_3_2_0_clk (6 loads)

The second and third lines are a probe on that build's global routes at SS. Route-28's routed layout had 57.8 ps and 54.9 ps at these pins at SS. The flow's extraction also left the via resistance at zero, which sign-off sets from the kit.

Fix
---

- Each edge's pair of banks is fed by a chain of two ``BUFx16f`` of its own, hung on the tree net two levels above the banks' tap depth, at a third and two thirds of the way to their pins. The stage count stays, and no tree net reaches the edge.
- The split step on the global routes judges the clock nets once more after its last pass and logs any net left over 45 ps.
- The ECO stage's extraction sets the kit's via resistance first.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-28
     - route-29
   * - split on the global routes
     - 22 nets in three passes, the last unchecked
     - 20 leaf nets in one pass, none left over 45 ps
   * - global route, after hold repair
     - setup -20.4 ps
     - setup -39.4 ps (``u_aligner.ring_index[5]`` to ``u_aligner.line_address[61]``)
   * - detailed route
     - 0 violations after 10 passes
     - 0 violations
   * - routed, before the ECO round
     - setup -13.2 ps, 259 slew
     - setup -18.1 ps, hold -1.8 ps at FF, 277 slew
   * - after the ECO round, routed
     - setup -9.6 ps, 0 slew
     - setup -31.0 ps, hold +4.6 ps at FF, 1 slew (reroute 86.5 min)
   * - after the swap
     - setup +2.5 ps, hold +5.6 ps at FF
     - setup -6.9 ps, hold +4.6 ps at FF, 0 slew
   * - cells, SLVT
     - 82,663, 3.5%
     - 82,586, 4.6% (3,783), 61.8% utilization

.. code-block:: text

   eco: before the ECO: setup WNS -18.1 ps TNS -0.1 ns, hold WNS 15.8 ps (slow) -1.8 ps (fast), 277 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after repair_design: setup WNS -39.1 ps TNS -0.5 ns, hold WNS 11.7 ps (slow) -4.9 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 routed: setup WNS -31.0 ps TNS -5.8 ns, hold WNS 22.9 ps (slow) 4.6 ps (fast), 1 slew, 0 capacitance, 0 fanout violators at SS
   eco: after the threshold swap: setup WNS -6.9 ps TNS -0.0 ns, hold WNS 18.2 ps (slow) 4.6 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS

Clock
-----

``make final-checks`` on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-28
     - route-29
   * - worst clock slew at SS
     - 57.8 ps at ``clkbuf_5_8_0_clk/A``
     - 45.6 ps at ``_76901__copy_4/CLK``
   * - worst clock slew at FF
     - 53.9 ps
     - 37.0 ps
   * - skew at SS / FF
     - 61.0 / 44.6 ps
     - 49.0 / 38.3 ps
   * - descriptor banks' lead at SS
     - 35.8 to 62.2 ps
     - 66.4 to 74.3 ps (45 to 85)
   * - descriptor banks' lead at FF
     - 15.3 to 37.9 ps
     - 39.1 to 46.3 ps (25 to 50)
   * - trunks below M6 and M7
     - 127 of 506 nets, up to 8.5 um
     - 124 of 508 nets, up to 10.1 um (``clknet_6_61__leaf_clk``)

The other project checks of ``make final-checks`` pass: cells and Vt mix, floorplan, scan shift of 16 chains on the final netlist, the four-state check and the bad-input cases. The trunk check fails as in route-28.

Sign-off
--------

``signoff run signoff/kofu_tme.toml --only corners,parasitics,slack,clocks,electrical`` ran on the final database in the working build.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 541 s
   PASS  electrical   13 of 13 items passed, 541 s
   FAIL  slack        38 of 39 items passed, 543 s
           fail setup/func/SS: -0.006898 ns (at least 0), u_aligner.ring_index[9]$_DFF_P_/QN to u_aligner.line_address[61]$_DFF_P_/D; 14 of 31514 endpoints miss, by 0.03642 ns in all
   PASS  corners      11 of 11 items passed, 543 s
   PASS  clocks       16 of 16 items passed, 2286 s

Hold is +18.2 ps at SS, +11.1 ps at TT and +4.6 ps at FF in both modes. The clocks check passes (16 of 16 items). The other checks of the command (bench, gate-level bench, coverage, mutants, equivalence, routing, DRC, LVS, power, IR drop and the rest) were not run on this layout.

Setup
-----

Setup now misses. The worst path at every stage runs from ``u_aligner.ring_index[5]``, clocked through ``clkbuf_2_1_0_clk`` in the south half, to ``u_aligner.line_address[61]``, clocked from the north half, through about 40 cells that are already SL. On the global routes its launch clock arrives at 330.3 ps late and its capture clock at 267.5 ps early. ``clkbuf_2_1_0_clk`` takes 38.4 ps with 19.7 fF, against 27.1 ps for its northern twin ``clkbuf_2_3_0_clk``, and the south chain's first buffer is one of its loads. A trial of the tree stage with that buffer beside its source gave -39.4 ps before hold repair against -41.5 ps, so the chain accounts for a few picoseconds and the rest of the loss against route-28 was not traced. The round's electrical repair took setup from -18.1 to -39.1 ps and its sizing back to -24.7 ps, and the reroute took 6 ps more (-25.0 to -31.0 ps). No second round was run.
