sim-04: bench runs for the command share, holds, pool, FREE_BLOCKS, depth refusal and register bridge
=====================================================================================================

Eight runs were added to the bench, each written from the interface and the specification, in the second ``[[extra_bench]]`` list of ``signoff/kofu_tme.toml`` (the main list holds its twelve). Each was run on the design before its fix, where it fails, and on the design after it, where it passes. The runs were built with Verilator 5.046 under the sign-off bench's flags, one build for each design.

.. list-table::
   :header-rows: 1

   * - Run
     - Design before the fix, failure
     - Design after the fix
   * - ``test=apb_reset`` (random power-up with ``clk`` stopped, 24 core resets through a running access)
     - 46a6f4c: an APB read did not end within 8 ``apb_pclk`` cycles after power-up with ``clk`` stopped
     - pass
   * - ``test=fairness`` (400 headers against 400 searching posts)
     - 46a6f4c: 24.000 cycles a header
     - 6.857 cycles a header, 19 posts among the headers
   * - ``test=header_rate`` (one post per header in three ways, an overflow buffer in the headers' context)
     - 46a6f4c: 7.682, 7.682 and 7.619 cycles a header
     - 6.000 cycles a header in all three
   * - ``test=ready_runs`` (one ready high one cycle in 2 or 4, every offset)
     - 46a6f4c: after 200 cycles neither the header nor the command was taken
     - pass
   * - ``test=ready_traffic`` (traffic under the same patterns)
     - 46a6f4c: nothing taken for 301 cycles with one offered
     - pass
   * - ``test=free_blocks`` (carried post refused after its header punts, ``FREE_BLOCKS`` read back to back)
     - 46a6f4c: a read of 255 while the pool held 256 blocks
     - pass
   * - ``test=depth_refusal``
     - 46a6f4c: the context stayed live after the refusal (``PUNTED_0`` read 0)
     - pass
   * - ``test=long_messages`` (commands behind a command frame while long headers wait)
     - a4c839a: commands waited 532 to 4,157 cycles against a bound of 150
     - taken after 141 to 144 cycles

All 21 runs pass on commit 8272699's design, in about 10 seconds together. ``signoff run --only bench`` runs only the main list; the extra lists run in sign-off's coverage and mutants checks.

The free_blocks run first reached its case only on 46a6f4c's design, where a post could be taken in its header's slot. With the command share of commit ec4c22a, a post that follows the HAND_BACK while a header waits is held behind the 21 slots, and the run passed without a post in its header's slot (0 of 75 posts taken 0 to 3 cycles after their headers). It now sends at least 22 headers of an out-of-range context between the HAND_BACK and the punting header, so the share is open again, and it fails unless every one of its 38 POST_OVERFLOW cases is carried in that header's slot and refused behind its PUNT. On the present design it reaches 38 of 38, and on 46a6f4c's design it still fails on a read of 255. A copy with only 8 of those headers failed its reach check (18 of 38). The other runs print or check their own reach (for example fairness 19 posts among the headers, header_rate 299 of 300 posts before the last header in each case).
