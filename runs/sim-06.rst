sim-06: posts at the header rate beside headers that land in an overflow buffer
==============================================================================

``test=post_beside_landing`` joined the second ``[[extra_bench]]`` list of ``signoff/kofu_tme.toml``, written from the interface and the specification. Context 16 has one overflow buffer that every header of it hits at the first position searched, and context 17 has no header while the stream runs. Each stream offers 200 headers of context 16 back to back, 0 to 160 bytes, each with one post into context 17 whose last beat is offered in the header's acceptance cycle or three cycles after it. The list that the posts extend already holds 0 to 3 entries, and a lead header starts the unexpected appends, so with no entry ahead every post falls on the position of the previous landing's append. A stream fails above 6.0 cycles a header or with fewer than 190 posts taken before the last header. After each stream, headers of context 17 take the posted entries one by one at their expected positions. Before that, a ``POST_RECEIVE`` with the exact word of each landed header of context 16 takes that message back (``UNEXPECTED_FOUND`` at its position), so an unexpected key that a post held back must have reached its bank. Sixteen ordering cases then place a header with a post's key right behind the post, at each alignment.

Both designs were built with Verilator 5.046 under the sign-off bench's flags, the earlier one as commit 60a328e with the new bench.

.. list-table::
   :header-rows: 1

   * - Stream
     - 60a328e
     - 4ef9257
   * - ``POST_RECEIVE``, no entry ahead (the post on the previous append's position), either offset
     - 6.857 cycles a header, 10 of 200 posts among the headers
     - 6.000, 199 of 200
   * - ``POST_RECEIVE``, 1 to 3 entries ahead, either offset
     - 6.000, 199 of 200
     - 6.000, 199 of 200
   * - ``POST_OVERFLOW``, no entry ahead, either offset
     - 6.857, 10 of 200
     - 6.000, 199 of 200
   * - ``POST_OVERFLOW``, 1 to 3 entries ahead, either offset
     - 6.000, 199 of 200
     - 6.000, 199 of 200
   * - ordering cases
     - every header of a post's key found its post, 4 slots behind it at the aligned position
     - every header found its post, 1 slot behind it

On 60a328e the run ends with ``BENCH FAIL at cycle 75248 ... headers took more than 6 cycles each or posts fell behind``. On 4ef9257 it passes in about 2.4 s with 201 of 201 messages found in each stream, and the other 25 listed runs pass in the same build.

A damaged copy of 4ef9257 that never writes a held key fails at the first receive of the first stream, where the lead header's key was held:

.. code-block:: text

   BENCH FAIL at cycle 2019 (2242554): event mismatch
     expected type 3 code 0 C 000000 B 56d7 A 0023 word 5b3a247f3a79a989
     actual   type 5 code 7 C 000000 B 56d7 A 0000 word 10000003ffff0000

The receive found nothing in the first block and was refused with reason 7. That run was a build without optimization. The run on 60a328e in the table was made before the receives joined the streams.

Offset 0 is reached only in the ordering cases. In a stream the next post's first beat cannot transfer in a slot whose command has already completed, so after the first post each last beat transfers one cycle after its header's acceptance. The run prints the cycles after the header at which each post was taken.
