place-02: scan enable tree and setup repair
===========================================

place-01 missed by 2,148 ps because ``repair_design`` chained the ``scan_en`` buffers. Rerun with the constraints of that day, the same flow gave WNS -3,993 ps, now on the path from ``scan_en`` to ``scan_out[0]``. That path was timed from ``clk`` to an ``apb_pclk`` output with a 1,111 ps crossing bound, which left a negative requirement.

The fixes, in order, each judged after detailed placement at SS in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - WNS (ps)
     - TNS (ns)
   * - r0
     - rerun of place-01 with the current constraints
     - -3,993
     - -21,206
   * - r1
     - ``scan_out[0]`` timed against ``clk`` like the other scan outputs, with the chain-0 tail held by the crossing bound; ``scan_en`` built as a placed tree; placement leaves it alone
     - -896
     - -401
   * - r2
     - ``repair_timing`` after detailed placement, then legalization again
     - -504
     - -65
   * - r3
     - BUFx12f leaf buffers on the ``scan_en`` tree
     - -504
     - -64
   * - r4
     - SLVT scan output gates under their ports
     - -504
     - -64

The tree (``buffer_scan_enable`` in ``flow/lib/scan.tcl``) splits the 14,638 scan-enable pins by repeated halving at the median and places a buffer at each group's centre: 512 leaves of about 28 pins, then levels of 128, 32, 8 and 2, and a root at the port. The ``scan_en`` paths now have 31 ps of setup slack to the ``clk`` flops and 312 ps of hold slack. The scan outputs have only 78 ps between their two 500 ps port budgets, so their AND gates sit under the ports in SLVT, which meets by 9.5 ps. A clean rebuild gave the same WNS and TNS.

The worst paths left are in the RTL, not in the placement:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Levels
     - Cause
   * - -504 to -349
     - ``u_desc_bank*.u_ram`` to ``u_descriptor.delivery_address``, release and write-back
     - 33 to 39
     - macro output (254 ps), slot multiplexer across the band, offset add and a 48-bit incrementer in one cycle
   * - -301
     - ``u_descriptor.release_slot`` to ``u_apb_regs.punt_count[31]``
     - 30 to 37
     - a decode, then a 32-bit increment
   * - -139
     - ``u_apb_regs.ring_base_low`` to ``u_descriptor.ring_address[63]``
     - 33
     - a 64-bit add in one cycle
   * - -113
     - ``u_aligner.line_address[6]`` to ``line_address[63]``
     - 35
     - a 64-bit increment

1,527 endpoints still fail after repair. r4 holds 72,788 instances at 57.2% utilization, 2.2% of them SLVT.

.. image:: place-02.png
   :width: 300
