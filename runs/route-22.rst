route-22: stopped in the clock stage on the RC counters
=======================================================

Run route-22 was ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12`` in a clean clone of commit 7afd652, which loads the punt's ring fields in every select cycle. Synthesis gave 51,596 cells. Placement ended 101.8 ps short at SS, on paths that route-21 had not shown:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -384.557 |   -36485.3 |   -50577.0 |    705 | u_apb_regs.header_count\[31\]$_SDFF_PN0_/D
    final |      18 |     455 |       67 |      0 |    76 |    +0.0% | -103.499 |   -22177.0 |     -919.5 |     14 | u_apb_regs.punt_count\[31\]$_SDFF_PN0_/D
   worst slack max -101.8

Every failing endpoint was a top bit of ``punt_count``, ``command_count`` or ``header_count``, launched from ``u_apb_regs.access_address[8]``. The counters cleared on a read by choosing a zero base in front of the 32-bit increment, so the address decode of the read sat in series with the carry. ABC maps each synthesis of the block afresh, and in this one it left that increment as a long chain. The clock stage's repair then stood at -108.2 ps, and the run was stopped.

Commit 0a7aab2 selects the clear after the increment, so the decode meets the carry only at the last multiplexer. A yosys equivalence proof of ``tme_apb_regs`` against the previous version passes. Run route-23 is the full run of that commit.
