synth-01: first synthesis and the choice of CONTEXTS
====================================================

The flow's Yosys synthesis (``make synth``, ``flow/lib/synth.tcl``, LVT mapping with clock gates inferred) was run on the complete RTL of 2026-12-23 at three settings of ``CONTEXTS``, on one RTL snapshot. Counts include the nine macros and are taken before the scan swap.

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - Cells
   * - 16
     - 46,851
   * - 32
     - 50,015
   * - 48
     - 52,836

One context costs about 190 cells here, against 270 in the plan, so the range moves the block by about 6,000 cells. The value 32 comes nearest 50,000 and stays.

A later synthesis of the final RTL of the day at 32 gave 50,270 cells, with 14,294 flops, 264 clock gates and four reset synchronizer flops. In a per-unit Yosys mapping of the same RTL, the units that exceed the plan most are ``tme_event`` (about 13,000 cells for its 16-entry queue of 128-bit events, against 3,100 planned) and ``tme_aligner`` (about 11,500 against 7,400). The plan's estimate for the context table was met only after its flat rewrite, since Yosys first took the per-context arrays for memories and spent 738 s of an 815 s run in ``opt_mem_priority``.
