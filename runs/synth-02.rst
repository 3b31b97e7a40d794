synth-02: register names of the queues
======================================

Sign-off's ``rtl`` check on route-04's final netlist found 4,722 of 13,342 registers that differed from the RTL, and 2,057 RTL registers with no partner. Its list of unproved points (``points.txt`` in the check's folder) held 1,093 netlist registers with no RTL partner, every one in the queues of ``tme_event`` and ``tme_aligner``:

.. code-block:: text

   only in the final netlist: u_aligner.queue_bytes[0][17]
   only in the RTL: u_aligner.queue_bytes[2][15]
   unmatched registers u_context_table.punt_count[0]

The RTL declares these queues as arrays of words. The generic pass of synthesis took them for memories, and its memory passes packed neighbouring words into one wide word before mapping it to flops, so ``queue_bytes[0]`` became one 34-bit word holding entries 0 and 1 under new bit names. The check pairs registers by name, so these stayed unpaired, and every register whose next state reads them, directly or through others (the whole context table among them), could not be proved either.

The fix maps every array to flops one word at a time right after reading, before the generic pass (``flow/lib/synth.tcl``, commit a805b30). The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - ``rtl`` check
   * - route-04 (packed words)
     - 50,279
     - 14,363
     - 4,722 registers differ, 2,057 RTL registers unpaired (final netlist of route-04)
   * - synth-02 (word by word)
     - 50,622
     - 14,363
     - passes on the floorplan database of this synthesis

The check ran alone (``signoff run --only rtl``) with a configuration that named this synthesis and its floorplan database, so the netlist it compared had the scan swap but no tree, repair or routing:

.. code-block:: text

   registers pass 14380 of 14391 registers' next states proved equal to the RTL
   macros pass 1155 of 1155 macro inputs proved equal to the RTL
   random pass 0 differences from the RTL in 64 random runs of 20000 cycles

Eleven compare points rest on the random runs and not on a proof, among them bit 16 of each ``queue_bytes`` entry and ``u_list_manager.plan_key[63]``. The only failed item was the open ``kofu_tme:rtl`` row in ``signoff/pending``, which the check asks to remove once nothing fails under it. The row stays until the check passes on a final netlist. The 343 extra cells come from the lost word packing and were not traced further.
