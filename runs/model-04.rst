model-04: the pipeline model with the held unexpected key
=========================================================

Commit 4ef9257 lets a carried post keep its key write when it falls in the key bank of the previous slot's unexpected append, and holds the unexpected key for the next write cycle instead. The pipeline model has no key banks, so a carried frame now may choose at acceptance to defer the unexpected key that falls due in its cycle 8, or to hold on a key that the frame before it deferred. One key is held at a time and written six cycles later. A walk that compares a valid slot whose key is still held stops the model with an error. The search rule admits a search only when no frame of the last twelve cycles carries a post, which is the empty slot ahead of every command frame.

``make -C model THREADS=4`` and ``make -C model faults`` ran on the content of commit 4ef9257 with the model files changed, in 5 min 43 s of wall time together.

.. list-table::
   :header-rows: 1

   * - Run
     - model-03
     - model-04
   * - ``messages-0``
     - 38,522,246 states, 74 s
     - 38,522,246 states, 74 s (model unchanged)
   * - ``messages-6``
     - 1,845,108 states, 3 s
     - 1,845,108 states, 3 s
   * - ``pipeline-0``
     - 1,410,714 states, 5 s
     - 1,503,733 states, 6 s

Every known-bad variant stopped on its error. The new variant ``pipeline-8`` lets a search start in the slot after a carried post. It stopped with:

.. code-block:: text

   Assertion failed: pipeline-8.m:785.7-92: walk read a valid slot whose key is still held

In its trace a header lands in cycle 0, a receive carried in cycle 6 defers the header's key, and a search that starts in cycle 12 reads the slot in the header's cycle 15, five cycles before the key is written. The guard is therefore the part that the held key needs.

Not covered: the deferral is a free choice of every carried frame, so the model checks more holds than the design makes, but not the bank rule that decides them, and it has one context, so the classification's prediction of the next header's append position is left to the bench (``post_beside_landing``).
