sim-10: the unexpected append skips the carried post's position
===============================================================

Commit 5d03fec held up to two unexpected keys whose key bank was taken by the carried post, and stalled a post whose write would need a third. Posts into k lists that fill one position in k write cycles in a row, beside k landing contexts whose appends fall on that position, need k held keys, so with three or more landing contexts a post was stalled and its header slot lost. A third entry would only have moved the limit to four contexts.

The mended RTL holds no key. ``tme_command`` compares the carried post's position with the position of the pending unexpected append (``unexpected_skip``), and when they are equal the append moves one position on, into a new block from the fourth. The skipped position is never set valid. The skip is registered in phase 4 and the append commits in phase 5, because the skip depends on the whole classification of the post. The held keys, the post stall, the command stall and the scheduler's count of stalled slots are removed.

Bench
-----

``test=post_beside_many_posting`` joined the second ``[[extra_bench]]`` list. It runs 3, 4, 5, 6 and 8 landing contexts, each with a catch-all overflow buffer, beside as many posted lists. For each count there are 16 streams with every list at the same level (0 to 3 entries into its block, both post kinds, posts at once or 3 cycles after each acceptance) and 32 seeded samples of the relative list positions, in which every list takes each level eight times. Each stream is a lead header and 12 rounds of headers in turn with one post each. A stream fails unless every header follows the one ahead by six cycles and every post is carried, and every landed message is then found again by a receive of its own word. The run also fails unless some append is moved.

The reference model follows the skip rule. The runs whose check that they reached their case named the held keys now name the moved append:

.. list-table::
   :header-rows: 1

   * - Run
     - Reached its case when
     - Now
   * - ``post_beside_two_posting``
     - some write cycle left two keys held
     - two write cycles in a row each move an append
   * - ``search_share``
     - some search was held back by a key
     - a search right behind a moved append, at each of the four positions
   * - ``post_beside_two_landing``
     - a post on the position of both neighbouring appends, in each stream 0 or 1 ahead
     - some moved append in each such stream, and some post where both neighbouring appends would go
   * - ``search_beside_held_key``
     - searches and a hand-back with one or two keys held
     - searches and a hand-back right behind a moved append

Both builds are Verilator 5.046 with the sign-off bench's flags and seed 1. The earlier design is the RTL of 5d03fec with the new bench. On the mended RTL, 33 of the 34 listed runs passed in one build, and ``search_beside_held_key`` failed (below). A second build with its new plan ran it, ``post_beside_many_posting``, ``post_beside_two_posting``, ``search_share``, ``random`` and ``free_blocks``, and all six passed. The level streams then joined ``post_beside_many_posting``, and a third build ran it, ``search_beside_held_key``, ``post_beside_two_posting``, ``search_share`` and ``random``, which all passed.

.. list-table:: ``post_beside_many_posting``, cycles a header and streams failed
   :header-rows: 1

   * - Landing contexts
     - 5d03fec, lists level
     - 5d03fec, sampled
     - mended RTL, level and sampled
   * - 3
     - 7.000, 16 of 16
     - 6.000, 0 of 32
     - 6.000, 0 of 48
   * - 4
     - 9.000, 16 of 16
     - 6.000, 0 of 32
     - 6.000, 0 of 48
   * - 5
     - 9.000, 16 of 16
     - up to 7.200, 3 of 32
     - 6.000, 0 of 48
   * - 6
     - 10.000, 16 of 16
     - up to 6.500, 1 of 32
     - 6.000, 0 of 48
   * - 8
     - 10.500, 16 of 16
     - up to 7.375, 1 of 32
     - 6.000, 0 of 48

.. code-block:: text

   5d03fec: N=3 level 0, POST_RECEIVE 0 cycles after its header, all lists empty: header 4 accepted 12 cycles after the one ahead (cycle 875)

On 5d03fec every post is still carried, and each miss is a header accepted a slot late. With four contexts and every list empty the run gives 9.000 cycles a header, against the 8.809 of a stream of 48 headers without a lead header. The difference of set-up was not looked into.

On the mended RTL the run moves appends in 641 write cycles. ``post_beside_two_posting`` gives 6.000 in all 256 streams with 120 moves, and ``search_share`` gives 6.750 to 6.818 cycles a header against the 6.857 of one slot in eight, with 107 of 396 searches right behind a moved append. ``post_beside_many_posting`` takes 6.0 s on the mended RTL.

The sampled streams are thin on the earlier design, where only 5 of 160 line three or more contexts up on one position. The level streams fail there at every count.

Misses and open points
----------------------

With the held keys gone, ``search_beside_held_key`` first failed on the mended RTL with ``scenario outcome of command 119: type 5 reason 7, intended type 3``. Its points were planned for the old positions, and the skipped positions put the target message at position 22, past the 20 positions searched, where the documents ask for the refusal that the design gave. The run's planner now plays each point under the skip rule, and the run reaches every cell of its reach table again and passes (0.2 s). In the two-context streams the table asks for the relation and alignment of the search, and a move right ahead of the search occurs only at some of them (relation 1 at alignments 0 and 3, relation 2 at alignment 0). The hand-backs and the three-context streams each have a move right ahead.

The old bench on the mended RTL failed ``test=random`` with an event mismatch, a receive refused for depth that the old model did not predict, since skipped positions lengthen the unexpected list. With the new model it passes.

The bench's own record of positions assumes a pool that is never short, so no run meets a skip with a short pool. The take-back checks of positions compare the model with the bench's own record of the skip rule, which come from the same documents.

Placement
---------

``make check-floorplan`` and ``make place`` ran on the mended RTL (run place-11). Removing the held keys takes the cells at the floorplan from 8,752 um2 (53.47%) to 8,629 um2 (53.15%), and synthesis gives 49,426 cells against 49,980. A first version decided the skip and committed the append in the same phase 4 cycle, and its placement started repair at -346.9 ps with 3,475 violating endpoints, led by ``u_list_manager.free_count[8]``. With the skip registered the repair started at -231.7 ps with 967, and placement ended at -0.3 ps, where the RTL of 5d03fec ended at -23.7 ps in route-27.

CI pre-check
------------

``.ci/run`` on a clean clone of 492ad05 with an empty ``HOME`` ended with exit 0 in 63 minutes. The bench passed 16 of 16 items, coverage 99.7% of lines and 99.5% of branches, the early run and the floorplan check passed (53.15% at the floorplan), and every bad-input case was caught. Mutants catch 27 of 30 over all logic (at least 85% needed) and 19 of 20 over control logic. The survivors are 22 (``tme_matcher.sv:177``) and 27 (``event_wait`` stuck at 1) of earlier runs, 96 over control logic, and a new one, ``u_command.skip_needs_block`` stuck at 0, which takes the skip into a new block out of the post's pool test. No run met a skip with a short pool, and the lines of the refusal for want of a block after a command frame (``tme_command.sv`` 206 to 213) are not covered.

``test=skip_short_pool`` was added for that survivor. It runs 18 streams: a landing context's unexpected tail and a posted list's tail at their third position, the pool at 0, 1 or 2 free blocks, a header of the landing context and in the next slot a header of it, of a context that can append or of one that cannot, with a post of either kind. It checks every event, ``FREE_BLOCKS`` after each take-back and at the end, punts, positions and the posted list, and fails unless posts move the append at pools 1 and 2 and go to a slot of their own at pools 0 and 1. It passes on the head in 1.2 s. A copy of the RTL with ``skip_needs_block`` stuck at 0, built with the sign-off bench's flags, fails it (``BENCH FAIL at cycle 6877``, a punt whose ring line fits no ring setting). The mutant check was not run again. ``signoff run --only lock,design,bench`` on a clean clone of 1214cc4 passed 16 of 16 bench items. The run cannot see from the acceptance cycle whether a post went to a slot of its own, because a command with a slot of its own can also be accepted inside a header's slot, so it judges that from the pool.

