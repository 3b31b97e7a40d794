route-21: stopped after the clock stage on a late clock-gate enable
===================================================================

Run route-21 was ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12`` in a clean clone of commit 6c150cf, with the descriptor's adds in ``tme_prefix_adder``. Synthesis gave 51,712 cells and placement ended at -1.6 ps at SS (route-20: -127.2 ps, route-19: +1.1 ps), so the kept carry levels did their job. The clock stage, the first full run with every descriptor bank tapped at one depth, placed the taps as in run cts-04:

.. code-block:: text

   clock: clock_early_tap_5 tapped on clknet_5_10_0_clk, 2 above its leaf and 5 below the port
   clock: clock_early_tap_7 tapped on clknet_5_29_0_clk, 1 above its leaf and 5 below the port
   worst slack max -110.0
   tns max -58876.0

The stage ended 110.0 ps short at SS, where route-19's ended at -45.1 ps. The worst endpoints were the enable pins of copies of clock gate ``_81032_`` (``ICGx8DC``), launched from ``u_matcher.block_match[0]`` through the select logic. That gate drives ``u_descriptor.ring_line`` and the new ``punt_base`` and ``punt_size``, 79 flops that synthesis gated with ``punt_valid``, the punt decision itself. Behind it, at -107 to -109 ps, came gates of ``u_context_table.tail`` and ``fill`` bits, whose enables also follow select. Their launch flop was clocked at 373.7 ps through a balance delay of the clock stage and the gate copies at about 246 ps, so each such path pays about 128 ps of skew on top of the gate's 86 ps setup.

Commit 7afd652 loads the three registers in every select cycle, which takes ``punt_valid`` off every clock-gate enable. The context table's gates were left as they are, and run route-22 shows whether the later repairs close them as in route-19.
