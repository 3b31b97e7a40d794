model-05: the pipeline model with several held keys and the command stall
=========================================================================

Commit edfc34f lets ``tme_list_manager`` hold up to four unexpected keys and stalls a command that needs a frame while any key is held. The pipeline model has no key banks, so the write cycle of each frame now chooses which keys stay held. With a carried post in that cycle each held key and the key falling due may stay held, up to two. Without one at least one held key is written, and the key falling due is held only if a key was held before, because a bank that holds keys writes one and a new key can only take its entry. A post is carried only while fewer than two keys are held, and after the last frame empty slots go on until every key is written. The search rule admits a search only when no key is held and the previous frame carries no post whose write cycle is still to come. A new assert stops the model when a held key is written into a released block.

``make -C model THREADS=4`` and ``make -C model faults`` ran on the content of commit edfc34f, in 7 min 52 s of wall time together beside other jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - model-04
     - model-05
   * - ``messages-0``
     - 38,522,246 states, 74 s
     - 38,522,246 states, 84 s (model unchanged)
   * - ``messages-6``
     - 1,845,108 states, 3 s
     - 1,845,108 states, 4 s
   * - ``pipeline-0``
     - 1,503,733 states, 6 s
     - 1,450,700 states, 8 s

Every known-bad variant stopped on its error. ``pipeline-8`` now admits a search while a key is held, and the new ``pipeline-9`` admits one while the previous frame's post is still to write. Both stop with:

.. code-block:: text

   Assertion failed: pipeline-8.m:784.7-92: walk read a valid slot whose key is still held
   Assertion failed: pipeline-9.m:784.7-92: walk read a valid slot whose key is still held

In pipeline-8's trace a header lands in slot 0, the header of slot 1 carries a ``POST_OVERFLOW`` whose write cycle holds the first key, and a search starts in slot 3 while it is held. The write cycle without a post at the search's cycle 2 writes the first key and holds the second header's, and the walk reads that one. In pipeline-9's trace a receive carried in slot 1 holds the landing header's key in its write cycle, which falls in the cycle 2 of a search that started in slot 2 with no key held. Three scratch copies of pipeline-0, each with one added assert that was seen to fail, showed that two keys are held at once (37,791 states), that a key stays held through a write cycle without a post (36,373) and that a search reaches select after a key was held (217,980). They are not kept.

Not covered: the model has one context and no banks, so it does not check how fast the keys drain or the entry limit of four, and it does not model a hand-back frame or a post that waits for a frame of its own. The design keeps the slot after a stalled command empty, which the model does not require, so it admits more search starts than the design.
