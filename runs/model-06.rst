model-06: the pipeline model with the moved unexpected append
==============================================================

The design in the working tree on top of commit c989e92 holds no unexpected key. When the post carried in a slot and the unexpected append of the previous slot's header fall on one position number, the append moves one position on, into a new block from the last position, and the position passed stays unused. The pipeline model now does the same in the header's cycle 13, with a position's number in its block standing for its key bank, and writes the key with the valid bit in the next frame's write cycle. The atomic model puts an unused position ahead of the moved entry when it takes the post. The held keys, their choices in the write cycle and the search's wait for them are gone, and the final comparison now also requires every unused position to be invalid and without a key. The atomic lists hold 16 positions instead of 14, because the U list of six blocks grew past 14 with the moves.

The former ``pipeline-8`` and ``pipeline-9`` tested the search's wait for held keys, which no longer exists. ``pipeline-8`` now leaves the append where it is, so the post's key takes the bank and the unexpected key is lost. ``pipeline-9`` is removed from the model.

rumur v2025.02.02-1 was installed for the run from the distribution's package. ``make -C model THREADS=2`` and ``make -k -C model THREADS=2 faults`` ran on the working tree, with ``BUILD`` outside the tree, in 3 min 22 s and 5 min 53 s of wall time, compiles included. The committed model, run the same way first, gave 1,450,700 states, as in model-05.

.. list-table::
   :header-rows: 1

   * - Run
     - model-05
     - model-06
   * - ``messages-0``
     - 38,522,246 states, 84 s
     - 38,522,246 states, 142 s (model unchanged)
   * - ``messages-6``
     - 1,845,108 states, 4 s
     - 1,845,108 states, 5 s
   * - ``pipeline-0``
     - 1,450,700 states, 8 s
     - 1,502,714 states, 10 s
   * - ``pipeline-8``
     - held-key error
     - stops on the lost key, 14,776 states

Model-05 ran on 4 threads, so the times do not compare. Every other known-bad variant stopped on the message listed in ``model/README.rst``. ``pipeline-8`` stops with:

.. code-block:: text

   Assertion failed: pipeline-8.m:806.7-96: walk read a valid slot whose key was never written

In its trace a header lands at the first position of a new U block, the receive carried in the next slot takes the first position of a new P block, and a search that starts twelve cycles after the header compares the landed position without its key. The model file has no variant 9, so ``pipeline-9`` first ran as specified, passed with 1,502,714 states and failed its target:

.. code-block:: text

   make: *** [Makefile:35: pipeline-9.fail] Error 1

``pipeline-9`` then left the list in ``model/Makefile``, and ``make -k -C model THREADS=2 faults`` in a new build folder ended with exit 0, every one of the 15 known-bad variants stopping on an error of the model. Scratch copies of ``pipeline-0``, each with one added assert that was seen to fail, showed that the append moves within its block (5,181 states) and into a new block (6,034), that a refused post moves it (642), that a search reads a block with an unused position (12,588) and that such a block is released from U (13,410). They are not kept.

Not covered: one context and blocks of two positions, so posts and landing headers of different contexts and moves from the second and third of four positions are left to the bench. The model takes the post's position in the header's cycle 13, not at classification, and its pool never runs out, so the pool test for a move into a new block is not checked.
