sim-07: posts beside two landing contexts, and ring writes during a punt
========================================================================

Two runs joined the second ``[[extra_bench]]`` list of ``signoff/kofu_tme.toml``, written from the interface and the specification.

``test=post_beside_two_landing`` gives contexts 20 and 21 one catch-all overflow buffer each (16 MB, every tag bit ignored) and lands 0 to 3 messages on context 21 first, so its unexpected tail runs that many positions ahead of context 20's. Context 22's list, which the posts extend, holds 0 to 3 entries. A lead header of context 20 is followed by 100 headers of the two contexts in turn, offered back to back, each with one ``POST_RECEIVE`` or one ``POST_OVERFLOW`` into context 22 whose last beat is planned in the header's acceptance cycle or three cycles after it. All 64 combinations run (4 relative positions, 4 list offsets, 2 delays, 2 kinds). A stream fails unless every header follows the one ahead by six cycles and every post is taken in its header's slot. It must also meet the position of both neighbouring appends at 0 and 1 ahead. Afterwards each landed message is taken back by a ``POST_RECEIVE`` of its exact word, and context 22's list is checked in order.

``test=ring_write_during_punt`` sets a ring of 4,096 lines at a random base, brings ``RING_WPTR`` to 3,096 with two punts, and punts a 65,535-byte header (2,048 beats, reason 4), which wraps at beat 1,000. Five cases write ``RING_BASE_LO``, ``RING_BASE_HI`` or ``RING_SIZE`` 13, 14 or 15 from 200 cycles after the acceptance, while the beats go out. Two cases write ``RING_BASE_LO`` or ``RING_SIZE`` 13 between the decision and the first transfer, with ``dma_ready`` low from 10 cycles after the acceptance until 40 cycles after the write. Each beat is checked against the ring of the decision.

The earlier design is commit e2790f2 with the new bench. The mended design is b4c8079 with the bench of 668849c, built with Verilator 5.046 under the sign-off bench's flags.

.. list-table:: ``post_beside_two_landing``, cycles a header and posts carried of 100
   :header-rows: 1

   * - Context 21 ahead
     - e2790f2
     - b4c8079
   * - 0
     - 6.720 to 6.900, 1 to 7 carried
     - 6.000, 100 carried, 12 or 13 posts on the position of both appends
   * - 1
     - 6.720 to 6.900, 2 to 8 carried
     - 6.000, 100 carried
   * - 2 and 3
     - 6.000, 100 carried
     - 6.000, 100 carried

On e2790f2 the first stream ends with ``first miss at cycle 761: header 2 accepted 24 cycles after the one ahead``, and the run ends ``BENCH FAIL at cycle 299993``. On b4c8079 it passes in 4.0 s.

.. code-block:: text

   e2790f2: BENCH FAIL at cycle 5478 (6086058): punt beat 1000 written to line 605f3a64219e4fb, expected line 0 of the ring of its decision (605f3a644bb47fa)
   b4c8079: ring_write_during_punt RING_SIZE 13 before the first transfer: write in cycles 10 to 67 after acceptance, ring at 27a05c4e29520900; beat 0 at line 3096, beat 1000 at line 0, beat 2047 at line 1047

On e2790f2 every case moved beat 1,000 and the rest to the new ring or size. On b4c8079 all seven cases put beats 0, 1,000 and 2,047 on lines 3,096, 0 and 1,047 of the decision's ring, in 0.74 s. All 28 listed runs pass in that build, and seeds 2 to 4 of both new runs passed in a second build. The design that route-25 lays out (commit 629b4cf, one held key) passes both runs too, in the 29-run build of sim-08, with ``post_beside_two_landing`` at 6.000 cycles a header in every stream.

The east monitor's own check accepts, for a punt's first transfer, any ring value written from a few cycles before the acceptance up to that transfer, so it alone passes the case of ``RING_SIZE`` 13 before the first transfer on e2790f2. The run's own watcher of the lines catches it. A search while an unexpected key is held is the case of ``test=search_beside_held_key`` (run sim-08) and of the pipeline model (run model-05).
