route-11: the power grid's four-cut stacks stall the router
==========================================================

Run route-11 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit b274920 (restarted from placement after the clone moved from 13d4a78, which differs only in the ECO stage), at the Makefile's thread counts. It carries route-10's RTL and floorplan, the power grid's via stacks at a 114 nm cut pitch with four cuts a row (commit e0143ef), and the ECO round that routes the whole block again (commit b274920). The run stopped in detailed routing and reached neither the ECO round nor sign-off.

Stages before detailed routing
------------------------------

Synthesis and placement are route-10's (placement -53.4 ps, TNS -24.8 ns). On the global routes setup went from -224.9 ps on the first route to -151.8 ps after the electrical repair, -104.6 ps after setup repair and -106.2 ps, TNS -106.2 ns, after hold repair, with no hold endpoint below 4.6 ps and no gcell over capacity (route-10: -117.8 ps, -113.0 ns).

Detailed routing
----------------

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Pass
     - route-10
     - route-11
   * - 0
     - 24,638
     - 26,488
   * - 1
     - 5,162
     - 6,444
   * - 2
     - 4,241
     - 5,636
   * - 3
     - 233
     - 427
   * - 4 to 8
     - 17, 10, 10, 0 (converged in pass 7)
     - 92, 59, 53, 53, 50

Every violation left after pass 8 is on M3, and 37 of the 50 are against ``VSS`` or ``VDD``:

.. code-block:: text

   Viol/Layer          M3
   Metal Spacing       29
   Short               19
   eolKeepOut           2

In pass 9 the router's memory rose from 26.7 to 43 GB within 40% of the pass, and the kernel ended it (``Out of memory: Killed process 9585 (openroad.bin) ... anon-rss:48958668kB``). No routed database was written.

Cause and fix
-------------

The stacks from M2 to M9 land on each rail crossing in rows of up to four cuts. At the 114 nm pitch a four-cut row makes a pad of 370 nm on M3 (``VIA23_1_4_114_114``: ``RECT M3 ( -180 -14 ) ( 180 14 )``), across about ten tracks of a vertical layer. Route-10's 80 nm pitch made 260 nm pads, and its router converged. The violations sit where signal wires meet these pads (``scan_enable_0_24`` against ``VSS`` at x 76.10, y 41.06 um, on a rail row).

Commit 96d73ea limits the rows to three cuts at the same pitch. A scratch power grid run on the floorplan of run place-09 gives pads of 246 to 256 nm on M3, 82 nm between V6 cuts and 74 nm between V8 cuts, and M7 pads of 260 nm, which is not an even multiple of the 32 nm minimum width (rule M7.W.3). These pads are not yet through detailed routing or DRC.

Not run: the ECO round, extraction, sign-off and the project's checks. The ECO round's full reroute (commit b274920) therefore has no run yet.
