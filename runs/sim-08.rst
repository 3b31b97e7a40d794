sim-08: a search right behind a held unexpected key
===================================================

``test=search_beside_held_key`` joined the second ``[[extra_bench]]`` list of ``signoff/kofu_tme.toml``, written from the interface and the specification. It checks the stall of a command that needs a frame while an unexpected key is held. Without the stall, the command's walk could read a position whose key is not yet written and miss that message.

The run has two parts:

* eight streams of two contexts (20 and 21) landing in turn in catch-all overflow buffers, with context 21 0 or 1 positions ahead, one post into context 22 with each header, and five or six points each. At each point a ``POST_RECEIVE`` for the message of the previous header or the one before is offered in the next slot, with and without a header of its own, over every alignment of the last post against that landing. Two streams end with a ``HAND_BACK`` that flushes the unexpected list right behind a held key;
* four streams of three contexts (20, 21 and 23) whose unexpected tails are level, so three appends in a row fall on one position. The post of the second header's slot fills that position and holds the first key. The key of each next header is held in place of the one before, and a receive for the third header's message is taken in that header's slot. The four streams put the shared position at each of the four positions of a block.

The run counts the held key per write cycle by the documents' rules, and its reach check requires, from the observed acceptance slots, that a walk two slots after the search would read the held key at each of the four positions. Every search and hand-back outcome is checked against the reference model, and every message is then taken back and the target list checked in order.

Both builds are Verilator 5.046 under the sign-off bench's flags, the damaged copy from commit 629b4cf with ``command_needs_frame`` set whenever a frame is wanted and no stall.

.. code-block:: text

   629b4cf:  search_beside_held_key reached every case, among them a search whose walk without the stall reads a held key, at each of the four positions
             BENCH PASS (0.42 s)
   damaged:  BENCH FAIL at cycle 19375 (21526181): receive taken at cycle 19207, 1 cycles after the landing header 366 of context 23, gave no event in 168 cycles (expected type 3 code 0 C 000002 B 7f29 A 007a word b7ae58d4b68ac506)

On the damaged copy the two-context streams and the hand-backs pass. With one held key, two contexts in turn leave the key written in the two slots between a command and its frame, so there the stall shows only in the timing: searches behind a held key are answered about 12 cycles later than others. Each three-context position catches the damage on its own, which was seen in scratch copies that started at the later streams. All 29 listed bench runs pass in the 629b4cf build.

A first version of the run counted keys by the rules of commit edfc34f, which held up to four, and used three target lists. On the one-key design it failed only on its reach check (``run did not reach its case``), and its streams were reworked before it joined the list.
