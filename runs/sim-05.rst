sim-05: bench runs for the receive beside its header, and the surviving mutants
===============================================================================

Four runs joined the second ``[[extra_bench]]`` list of ``signoff/kofu_tme.toml``, each written from the interface and the specification. They were built with Verilator 5.046 under the sign-off bench's flags, one build for each design, and every listed run (25 in all) passes on commit 28f451f.

.. list-table::
   :header-rows: 1

   * - Run
     - Damaged or earlier design, failure
     - Present design
   * - ``test=workload_catch_all`` (the workload with a catch-all overflow buffer in every context)
     - 466748c, before commit e7eae02: 8.320 cycles a header
     - 6.000 cycles a header
   * - ``test=post_beside_header`` (a receive offered from 8 cycles before to 15 after a landing header of its context, keys that match exactly, through a rank or tag mask, or not at all, 192 cases)
     - a copy that never searches for its slot's header: event mismatch at cycle 13,148, the receive taken in the header's own cycle did not find the message; a copy that carries a receive taken in the slot's fourth cycle: event mismatch at cycle 23,288 (exact key)
     - pass, 128 of 128 offset, key and timing cases reached, about 0.5 s
   * - ``test=select_mask`` (a consume or an overflow release at every walk position 1 to 20, with the next header of the same word one frame behind)
     - a copy with the release mask's set bit inverted for every block: DMA write mismatch at cycle 907
     - pass, 14,126 cycles
   * - ``test=carried_beside_header`` (a post carried in the frame of a header of its own context that empties and releases the tail block that the post extends, 36 cases, or that is punted, 8 cases; design review rows G9 and G10)
     - not run on a damaged design; it fails when a case is not reached as planned
     - pass, 44 of 44 cases reached, 33,019 cycles

Commands transfer only in the first four cycles of a slot, so ``post_beside_header`` reaches no receive at offsets -2, -1, 4, 5, 10 and 11 from the header. It prints those offsets and does not require them. The interface now states when ``cmd_ready`` can be high.

Mutants
-------

Route-18's sign-off drew the same three survivors as route-17.

- 20 inverts the release mask's bit for the fifth walk block only (``u_matcher.release_mask[4]`` in the mutated netlist). Copies with the bit broken for block 3 or block 4 alone failed no listed run, ``select_mask`` included. Read from the runs, the later blocks' valid snapshots are taken after the previous frame's release has reached the valid flops, so the mask bit may change nothing at the ports. This was not proved.
- 24 (``event_wait`` stuck at 1 into the event queue) and 96 (``header_frame`` stuck at 1 in the first event's wait) make an event that carries no message data wait for the last DMA write of the header decided before it. Events leave in order and that header's own event already waits for the same write, so the wait repeats one that exists. Sweeps of 432 cases after a core reset and 90 cases behind a 600-byte message under DMA stalls found no difference at the ports on either damaged copy. Not proved, and no test was added for them.
