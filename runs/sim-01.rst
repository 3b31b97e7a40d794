sim-01: scan shift of the placed netlist and reset check of the RTL
===================================================================

The gate netlist was written by OpenROAD (``read_db``, ``write_verilog``) from the placed database of the main build folder (``place.odb`` of 20:54 UTC, whose netlist is byte for byte that of the earlier database of 20:08), with ``make scan-sim SCAN_DB=/var/cache/kofu-build/flow/place.odb``. Every chain was traced in the netlist from its ``scan_in`` to its ``scan_out`` (``scripts/scan_chains.py``), through buffers and inverters, for its length, its clock and the inversion of its path. The shift then ran in Icarus 13 with the kit's standard-cell models and the kit's fakeram models, written per flavour into ``build/sim/cells_icarus.v`` at build time. ``scan_en`` was 1 and both resets inactive. The 15 ``clk`` chains shifted with ``apb_pclk`` stopped, then chain 0 with ``clk`` stopped, at 10 ns. Each chain took its length plus 32 bits of one pattern (32 alternating bits, then a 16-bit LFSR), rotated by 37 bits a chain, and had to return every bit after exactly its traced length with its traced inversion. Then ``scan_en`` fell with a 1 behind every gate, and every ``scan_out`` had to fall to 0.

Every chain flushed. The traced lengths equal those of the stitching step in the placement log, and each chain inverts exactly when its length is odd, so the paths between the flops add no inversion.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
     - Bits compared
     - Mismatched or unknown
     - ``scan_out`` at ``scan_en`` 0
   * - 0
     - ``apb_pclk``
     - 85
     - inverted
     - 117
     - 0
     - 0
   * - 1, 2, 4, 7, 9, 11, 12, 14
     - ``clk``
     - 951
     - inverted
     - 983
     - 0
     - 0
   * - 3, 5, 8, 10, 13, 15
     - ``clk``
     - 952
     - true
     - 984
     - 0
     - 0
   * - 6
     - ``clk``
     - 953
     - inverted
     - 985
     - 0
     - 0

The trace found 14,358 scan flops, all on the chains, and 4 flops without scan (the ``DFFASRHQNx1`` reset synchronizer stages).

::

    scan_chains: 14358 scan flops, 14358 on chains, 0 off chains, 4 flops without scan
    chain  6  clk       length  953  inverted  compared  985  mismatched    0  unknown    0  out 1 then 0 with scan_en=0  PASS
    SCAN SHIFT PASS: 16 chains

Note that the kit models have zero delay. A flop behind a clock gate then samples its neighbour's new value in the same time step, so each flop output is given 10 ps in the simulation copy, and the specify blocks are dropped because Icarus rejects some of their paths.

Reset check
-----------

``make xcheck`` ran the RTL (``rtl/files.f``, SRAM contents unknown at start) and the synthesized netlist of the same build (``SYNTH_NETLIST=/var/cache/kofu-build/flow/synth.v``) in Icarus in four states. Both resets were held low for 40 ns from time 0 with both clocks running (1.111 ns and 10 ns) and every input idle (valids and APB select low, ``dma_ready`` and ``evt_ready`` high, ``scan_en`` low). The control outputs were then sampled on every falling edge of either clock for 300 ``clk`` cycles, 334 samples. These are the handshake and completion outputs of ``doc/interface.rst`` and ``scan_out``, which must be 0 while ``scan_en`` is 0:

- ``hdr_ready``, ``pay_ready``, ``cmd_ready``
- ``dma_valid``, ``evt_valid``
- ``apb_pready``, ``apb_pslverr``
- ``scan_out[15:0]``

``dma_last`` and the data buses only carry meaning while their valid or ``apb_pready`` is high, so they were counted and not checked.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Unknown control samples
     - High samples of ``hdr_ready``, ``pay_ready``, ``cmd_ready``
     - Unknown data bits at the end (of 508)
   * - RTL
     - 0
     - 50, 50, 214
     - 476
   * - synthesized
     - 0
     - 50, 50, 214
     - 474

The APB outputs are unknown until the first ``apb_pclk`` edge of the reset (5 ns), since they take the synchronized reset on that edge, and are 0 from then on.

Bad inputs
----------

``make check-sim-cases`` damages copies of the traced netlist and of the RTL from ``tests/cases`` and requires each check to fail with the words given in the case.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Caught by
   * - ``scan_cut_chain``
     - scan input of flop 400 of chain 7 tied to 0
     - trace: chain 7 ends after 400 flops without reaching ``scan_out[7]``
   * - ``scan_clock_swap``
     - flop 40 of chain 0 and flop 500 of chain 1 exchanged
     - trace: an ``apb_pclk`` flop in chain 1 and a ``clk`` flop in chain 0
   * - ``scan_enable_held``
     - scan enable of flop 300 of chain 9 tied to 0
     - shift: chain 9 returns 267 wrong and 414 unknown bits of 983
   * - ``scan_output_ungated``
     - enable input of the ``scan_out[4]`` gate tied to 1
     - shift: ``scan_out[4]`` stays 1 with ``scan_en`` at 0
   * - ``xcheck_event_valid_unreset``
     - reset of ``out_valid`` in ``tme_event`` removed
     - RTL check: ``evt_valid`` unknown in all 334 samples, and with it ``hdr_ready``, ``pay_ready`` and ``cmd_ready``

Open points
-----------

- The shift in Icarus takes 11 minutes on the loaded machine (11 min 18 s for the run above), nearly all in the 1,938 ``clk`` cycles. ``SCAN_SIMULATOR=verilator`` runs the same testbench and trace in Verilator, with the kit's combinational models and two-state models of the sequential cells, since Verilator takes no UDP. It passed on the same netlist with the same figures in 5 min 16 s (311 s to build on 3 threads, 0.4 s to run). Two states hide an unknown scan output, so Icarus stays the default and runs the bad-input cases, which were not run in Verilator.
- The routed netlist (``NETLIST=build/flow/final.v``) has not been run, because routing is not done.
- No capture cycle is simulated, so the functional paths into the flops and the clock gates' function enable are not covered here.
