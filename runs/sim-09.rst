sim-09: two held unexpected keys and stalled slots in the command share
=======================================================================

Two runs joined the second ``[[extra_bench]]`` list of ``signoff/kofu_tme.toml``, written from the interface and the specification.

``test=post_beside_two_posting`` gives contexts A and B one catch-all overflow buffer each and lets B land 0 to 3 messages first. Contexts D1 and D2 hold 0 to 3 posted entries. Each stream is a lead header of A and 16 headers of B, A, B and so on, 0 to 160 bytes, offered back to back, with one post per header into D1 and D2 in turn, planned in the header's acceptance cycle or 3 cycles after it. All 256 streams run (64 relative positions of the four lists, ``POST_RECEIVE`` and ``POST_OVERFLOW``, two delays). A stream fails unless every header follows the one ahead by six cycles and every post is taken in its header's slot. Afterwards every landed message is taken back by a receive of its own word, and D1's and D2's lists are read in order. The run also fails unless some write cycle leaves two keys held.

``test=search_share`` lands headers of 0 to 32 bytes from one, two or three contexts in turn, with a header waiting in every slot. Commands go in rounds of one to three receives into context D (carried, D at 0 to 3 entries) and one receive into context S, whose unexpected list holds blocks, so that it must search. Over ten whole rounds a combination fails when commands take more than one slot in eight (seven slots for every eight headers' worth, 6.857 cycles a header). Every post's outcome and every event are checked, and the run fails unless some search is held back by a key.

The earlier design is commit 56a43f9 with the new bench. The mended design is 5d03fec. Both builds are Verilator 5.046 under the sign-off bench's flags.

.. list-table:: Cycles a header
   :header-rows: 1

   * - Run
     - 56a43f9
     - 5d03fec
   * - ``post_beside_two_posting``
     - 7.500 in 8 of 256 streams (B 0 ahead with D1 and D2 at 0, B 1 ahead with D1 at 0 and D2 at 1, each kind and delay), 6.000 in the rest
     - 6.000 in all 256, every post carried, 116 write cycles with two keys held
   * - ``search_share``, one landing context
     - 6.800 to 6.900
     - 6.768 to 6.827
   * - two landing contexts
     - 6.818 to 6.955
     - 6.779 to 6.822
   * - three landing contexts
     - 6.873 to 7.050
     - 6.781 to 6.826

.. code-block:: text

   56a43f9: POST_RECEIVE 0 cycles after its header, B 0 ahead of A, D1 at 0 entries, D2 at 0 entries: cycles_per_header 7.500, 16 of 16 posts carried, first miss at cycle 953: header 3 accepted 12 cycles after the one ahead
   56a43f9: BENCH FAIL at cycle 140541: commands took more than one slot in eight while headers waited
   5d03fec: search_share: 245 of 396 searches reached the next header more than 4 slots after their own

On 56a43f9, 27 of the 36 ``search_share`` combinations are slower than 6.857, and 130 of 396 searches are held back by a key. On 5d03fec all 36 pass. The stalled slots still occur, but each one adds seven slots to the wait before the next command frame, so the share stays under one slot in eight.

The stalled post of 56a43f9 still counts as carried, because its header slips a slot with it. Only the six-cycle spacing check catches the fault. ``search_share`` takes back only the messages landed up to the first searches, 36 to 124 of about 240 to 420 in each combination, to keep the run short. The others are checked by their events alone.

``test=search_beside_held_key`` failed on the mended design with ``run did not reach its case, no search right behind the pair``. Its points were 28 slots apart, which the new rule outgrows after a stalled search. With a pause of 42 slots (21, and seven for each of up to three stalled slots) it reaches its case again. A 35-slot pause still missed.

The 5d03fec build, with the bench of that commit, passes all 32 listed runs, each run by hand with the sign-off bench's flags and seed 1: the twelve of the main list and the 20 of the two ``[[extra_bench]]`` lists, ``test=wrap`` included. The 20 take 28.5 s together on the loaded machine, ``post_beside_two_posting`` 3.7 s and ``search_share`` 3.0 s. A full build of the bench takes about 25 minutes.

Cell area
---------

The starting utilization may not exceed 53.5% at the floorplan. The one-key design of 56a43f9 measures 8,705 um2 of cells and 53.35% (route-26). ``make floorplan`` gave these for the trials of the two-key design.

.. list-table::
   :header-rows: 1

   * - Held keys
     - Cells at the floorplan
     - Utilization
   * - two, a write for each bank
     - 8,819 um2
     - 53.6%
   * - two, one write for each write cycle from either entry
     - 8,803 um2
     - 53.6%
   * - two, one write for each write cycle from the older entry, the overflow test for each bank in tme_list_manager
     - 8,764 um2
     - 53.50%, over the limit
   * - two, as above with the test in tme_command (5d03fec)
     - 8,752 um2
     - 53.47%

Four held keys were not built. Their flops alone would add about 45 um2 over two, so they would not fit either.
