Kofu-TME interface
==================

Kofu-TME takes packet headers and their payload from the parser at the west edge, matches each header against the receives that the host has posted, and writes the payload to host memory through DMA write commands at the east edge, followed by a completion event. The host posts receives and overflow buffers over a command stream, and firmware reads status through APB registers. This document gives what is seen at the ports and registers, fully enough to verify the block from it. The parameter ``CONTEXTS`` is 32.

Ports
-----

Every stream is a valid/ready stream. A beat transfers in a cycle in which valid and ready are both high at the rising edge of ``clk``. Data is stable while valid is high and ready is low, and the engine keeps ``dma_valid`` and ``evt_valid`` high until their beat transfers. All ports except the APB ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, asynchronous, active low
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - 1
     - west
     - header handshake
   * - ``hdr_data``
     - in
     - 128
     - west
     - header
   * - ``pay_valid``, ``pay_ready``
     - in, out
     - 1
     - west
     - payload handshake
   * - ``pay_data``
     - in
     - 256
     - west
     - payload beat, byte ``j`` is message byte ``32k + j`` of beat ``k``
   * - ``pay_last``
     - in
     - 1
     - west
     - last beat of a message
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - east
     - command handshake
   * - ``cmd_data``
     - in
     - 128
     - east
     - command beat
   * - ``dma_valid``, ``dma_ready``
     - out, in
     - 1
     - east
     - DMA write handshake
   * - ``dma_data``
     - out
     - 256
     - east
     - write data, byte ``j`` goes to host address ``{dma_addr, 5'd0} + j``
   * - ``dma_strb``
     - out
     - 32
     - east
     - byte enables
   * - ``dma_addr``
     - out
     - 59 (``[63:5]``)
     - east
     - host line address
   * - ``dma_last``
     - out
     - 1
     - east
     - last write of a message
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1
     - east
     - event handshake
   * - ``evt_data``
     - out
     - 128
     - east
     - completion event
   * - ``apb_pclk``
     - in
     - 1
     - north
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - north
     - register reset, asynchronous, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - north
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - north
     - scan chains, ``scan_out`` is 0 while ``scan_en`` is 0

Headers and payload
-------------------

The header carries the match word and the message length.

.. list-table::
   :header-rows: 1

   * - ``hdr_data`` bits
     - Field
   * - ``[31:0]``
     - tag
   * - ``[55:32]``
     - source rank
   * - ``[63:56]``
     - context
   * - ``[79:64]``
     - message length in bytes (0 to 65,535)
   * - ``[127:80]``
     - reserved, ignored

Bits ``[63:0]`` form the match word. A message has ``max(1, ceil(length / 32))`` payload beats, and ``pay_last`` is high on the last one. Payload bytes beyond the length are ignored.

A header transfers together with the first beat of its payload, in a cycle in which ``hdr_valid``, ``pay_valid`` and ``hdr_ready`` are high. ``pay_ready`` is high in every such cycle. The parser must present the header and the first beat together, and ``hdr_valid`` with ``pay_valid`` low transfers nothing. ``hdr_valid`` may rise while the previous message's beats still transfer, and the header then waits at the pins. The remaining beats of the message then transfer on the payload stream alone. Commands are taken while these beats arrive, as at other times, and their events wait behind the message's own. While the engine waits for the next header, ``pay_ready`` is high only together with ``hdr_ready``, and a beat transfers only with a header.

The cycle in which a header transfers is its acceptance cycle. A new header is accepted no earlier than ``max(6, ceil((length + 31) / 32))`` cycles after the previous header, where length is the previous header's, and no earlier than two cycles after the previous message's last beat. Messages of up to 160 bytes therefore go at one header every six cycles. Headers are accepted only at the start of a six-cycle slot, and slots follow each other every six cycles from the end of reset. A header that must wait longer than six cycles waits for the next slot after its spacing, and ``hdr_ready`` is high only in a slot's first cycle.

Commands
--------

A command is one or two beats on ``cmd_data``. The opcode in the first beat gives its length. A command is accepted in the cycle its last beat transfers.

.. list-table::
   :header-rows: 1

   * - Opcode ``[127:124]``
     - Command
     - Beats
   * - 1
     - ``POST_RECEIVE``
     - 2
   * - 2
     - ``POST_OVERFLOW``
     - 2
   * - 3
     - ``HAND_BACK``
     - 1
   * - other
     - refused, completes with ``POST_REFUSED``
     - 1

.. list-table:: First beat of a post
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - key, whose bits ``[63:56]`` give the context
   * - ``[119:64]``
     - ignore mask for key bits ``[55:0]`` (the context is never ignored)
   * - ``[123:120]``
     - reserved
   * - ``[127:124]``
     - opcode

.. list-table:: Second beat of a post
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - host address of the buffer
   * - ``[87:64]``
     - buffer length in bytes
   * - ``[111:88]``
     - starting local offset (overflow buffers, ignored for receives)
   * - ``[127:112]``
     - minimum free space (overflow buffers) or receive cookie (receives)

.. list-table:: ``HAND_BACK``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - punt count that firmware has resolved
   * - ``[63:56]``
     - context
   * - ``[120]``, ``[121]``, ``[122]``
     - empty the priority, overflow and unexpected list
   * - ``[127:124]``
     - opcode 3

Matching
--------

Each context has three lists: the priority list of posted receives, the overflow list of host buffers for unexpected eager data, and the unexpected list of messages that landed in an overflow buffer. Headers and commands take effect one at a time, in acceptance order. A header and a command accepted in the same cycle take effect header first. Each one sees the effects of every earlier one and of no later one.

Entries are kept in blocks of four positions, taken from a pool of 256 blocks that all lists share. A list is a chain of blocks. A post fills the next position of its list's tail block, and a new block is taken from the pool when the tail's four positions are filled. A position holds a live entry from its post until the entry is consumed or released. Blocks return to the pool only from the head of a list, and only through a search that read them. After a search, and after consuming its hit if it has one, it looks at the head block of each list that it read. While that head block has all four positions filled, holds no live entry and was among the search's first four block reads, the block is released and the next block becomes the head. An overflow entry released by the minimum-free rule is released after this step, so its block stays in the list until a later search reads it. Blocks in the middle of a list stay in the chain, and their dead positions still count as positions.

An entry matches a word when ``((word ^ key) & ~mask) == 0``. The context bits of the mask are always 0.

A header searches the first five blocks of its context's chain, which is the priority list followed by the overflow list. The priority tail block contributes only its filled positions, and the search then continues at the overflow head. The first live matching position in this order is the hit. A header whose match lies among the first 16 positions searched is matched in hardware, unless its context is in the punted state. The outcome is one of the following.

- Priority hit. The receive is consumed. The payload is written from the receive's host address, and bytes beyond the buffer length are not written. The event is ``RECEIVE_DONE``.
- Overflow hit. The payload is written from host address plus local offset, and bytes beyond the buffer length are not written. The offset advances by the bytes written, which are fewer than the message length when the message is truncated. The entry is released when the space left (length minus offset) is zero or less than its minimum free space, and an ``OVERFLOW_RELEASED`` event follows. The header is appended to the context's unexpected list with its landing address, bytes written and sequence number, and the event is ``UNEXPECTED_LANDED``. If the pool has no block for that append, after the blocks that the search itself released have returned to it, the header is punted instead. The offset and the entry then stay as they were, and only the head blocks that the search released stay released.
- No hit. The header is punted.

A header is also punted without a search when its context is in the punted state or its context number is ``CONTEXTS`` or more.

``POST_RECEIVE`` first searches the first five blocks of its context's unexpected list. An unexpected message matches when ``((message word ^ key) & ~mask) == 0`` with the receive's key and mask. On a hit the unexpected entry is consumed, the receive is not posted, and the event is ``UNEXPECTED_FOUND``. On a miss the receive is appended to the priority list, with no event, unless the unexpected list continues past the five blocks. The receive is then refused with ``POST_REFUSED``, because a matching message may lie further on, and the host matches it in software. The refusal also puts the context in the punted state, with no ``PUNT`` event and the punt count unchanged, so that the context's later headers and posts reach firmware in order behind it. ``POST_OVERFLOW`` appends the buffer to the overflow list, with no event. A post to a context in the punted state, to a context number of ``CONTEXTS`` or more, or one that needs a block while the pool is empty changes nothing and completes with ``POST_REFUSED``. The head blocks that a searching ``POST_RECEIVE`` releases return to the pool before its own pool check, and they stay released when it is refused.

Punts and hand-back
-------------------

A punt writes the payload to the firmware ring and reports the header in a ``PUNT`` event. The ring starts at ``RING_BASE`` and holds ``2^RING_SIZE`` lines of 32 bytes. The payload starts at line ``RING_WPTR mod 2^RING_SIZE`` and each further beat goes to the next line, wrapping at the end of the ring with which the punt was decided. ``RING_WPTR`` advances by the punt's beats when the punt is decided, before they are written. Firmware writes ``RING_RPTR`` to the first line that it has not yet read, and the engine never overwrites a line between the two pointers. It reserves, for every accepted header, the lines that the header would write if punted, and ``hdr_ready`` stays low while fewer than 2,049 lines (the lines of a 65,535-byte message) remain free beyond the reservations. ``RING_SIZE`` therefore resets to 15 (32,768 lines), and a value below 12 stops header acceptance. Freed lines reach the guard a few cycles after the ``RING_RPTR`` write or the select that frees them, so ``hdr_ready`` can stay low for up to 12 cycles after the lines are free. A ``RING_RPTR`` ahead of ``RING_WPTR``, or more than ``2^RING_SIZE`` lines behind it, stops header acceptance until firmware corrects it. A punt puts its context in the punted state and increments the context's 16-bit punt count, which wraps. Firmware counts the ``PUNT`` events of a context to know the count.

``HAND_BACK`` takes effect only when its context is in the punted state and its count equals the context's punt count. The context then leaves the punted state, and each list named by the command's flush bits is emptied and its blocks returned to the pool. Otherwise nothing changes. ``HAND_BACK_DONE`` reports which happened. A hand-back issued by firmware before all ``PUNT`` events of the context have reached it therefore carries an old count and is ignored, and the context stays punted. A context whose headers keep arriving stays punted until they pause long enough for firmware to see the last ``PUNT`` event and for its ``HAND_BACK`` to be accepted before the context's next header. Firmware must hand back within 65,535 punts of the context, or the count aliases.

While a context is punted, its posts are refused, so the host passes them to firmware in order with the punted headers. Firmware can empty the lists at hand-back and post the remaining receives again. After a depth refusal the unexpected list still holds the message that the host matched in software, so firmware must empty that list at hand-back and match its other messages in software. A flush reports no entry. Firmware finds each flushed message's landing place from the ``UNEXPECTED_LANDED`` events of the context, in order, and the overflow buffers posted to it, by the matching and offset rules above. A depth refusal leaves the count as it was, so a hand-back takes effect on it with the current count. Firmware must therefore hand a context back only after it has seen the context punted, by a ``PUNT`` event or by a ``POST_REFUSED`` with reason 7.

DMA writes
----------

Each header writes its bytes from a start address: the receive buffer's host address, the overflow buffer's host address plus offset, or the ring line. Bytes written are the message length, clipped at the buffer end. The writes cover every 32-byte host line that those bytes touch, in ascending order, one beat a line, and ``dma_strb`` enables exactly the message's bytes in each line. A header that writes no byte (a zero-length message, or a full buffer) makes one write to the line of its start address with all strobes low. ``dma_last`` is high on the last write of each header.

The first DMA write of every header is valid exactly 14 cycles after the header's acceptance cycle, whatever the outcome, when ``dma_ready`` and ``evt_ready`` have both been high from 16 cycles before the acceptance cycle until that write. This latency is fixed, and the limit is 16. A header accepted soon after a stall can find writes that the stall held back still ahead of its own, and its first write then comes later. With every match among the first 16 positions and messages of up to 160 bytes, the engine accepts one header every six cycles, also with one carried post per header.

Headers and commands share the slots. ``cmd_ready`` can be high only in the first four cycles of a slot, and at most one command, both beats of a post included, completes its transfer in a slot. A ``POST_OVERFLOW`` needs no search. A ``POST_RECEIVE`` needs none when its context's unexpected list holds no block (a block stays in the list while it has an unfilled position, even when every message in it has been taken), no header of that context accepted in an earlier slot is still to be appended to that list, and the header accepted in the receive's own slot, if it is of that context, cannot be appended or does not match the receive. A header counts as one that can be appended when its context has an overflow list in the third cycle of the header's slot, where the header reads its context's lists, whether or not the header then lands, and the receive matches it when its key equals the header's match word outside the receive's ignore mask. A ``POST_RECEIVE`` whose last beat transfers in the fourth cycle of a slot is taken as matching that slot's header. Such a post is carried in the slot of the header being processed and costs no header slot, also when that header may take a block for an unexpected append. A header is appended at the position after its context's unexpected tail, which is the first position of a new block when the list holds no block or its tail block is full. When the post carried in the slot after the header's own fills a position with the same number, first to fourth, the append moves one position on, to the first position of a new block from the fourth. The position that it skips never holds an entry, and it counts as filled for the search depth and for the release of its block. In the worst case every other position of an unexpected list is skipped, so its five searched blocks then hold ten messages, and a ``POST_RECEIVE`` can be refused for depth with eleven messages in the list. A post is processed in a slot of its own only when the pool, after the posts and appends of earlier slots, holds no free block, or one while that header can be appended, and either the post needs a new block or it moves the unexpected append of the header accepted in the slot before its own into a new block. A carried post counts for the position test, and for the pool test, in its slot's write cycle whatever its outcome, also when it is refused after its slot's header is punted. Every ``HAND_BACK`` and every ``POST_RECEIVE`` that must search is processed in a slot of its own too. Such a command takes three slots: an empty slot, its own slot and another empty slot. When no header waits, it gets the next free slot. A header waits when ``hdr_valid`` is high in a slot's last cycle. While headers wait, a command is taken only once 21 slots have passed since the last such command, so commands get at most one slot in eight, their empty slots included, and waiting headers go at 6.86 cycles or better. Every slot counts, also one that the spacing of a long message or the ring guard keeps from taking a header, so no command waits longer than those slots for this reason. This wait applies to every command, a post that needs no search included.

Events
------

.. list-table:: ``evt_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - word
   * - ``[79:64]``
     - field A
   * - ``[95:80]``
     - field B
   * - ``[119:96]``
     - field C
   * - ``[123:120]``
     - code
   * - ``[127:124]``
     - type

.. list-table:: Event types
   :header-rows: 1

   * - Type
     - Event
     - Word
     - A
     - B
     - C
     - Code
   * - 1
     - ``RECEIVE_DONE``
     - header match word
     - message length
     - receive cookie
     - sequence number
     - bit 0: truncated
   * - 2
     - ``UNEXPECTED_LANDED``
     - header match word
     - message length
     - 0
     - sequence number
     - bit 0: truncated
   * - 3
     - ``UNEXPECTED_FOUND``
     - landing address
     - bytes written at landing
     - receive cookie
     - sequence number of the message
     - bit 0: truncated at landing
   * - 4
     - ``PUNT``
     - header match word
     - message length
     - ring line of the first write
     - sequence number
     - reason
   * - 5
     - ``POST_REFUSED``
     - key of the post
     - 0
     - bits ``[127:112]`` of the post's second beat, 0 for a one-beat command
     - 0
     - reason
   * - 6
     - ``OVERFLOW_RELEASED``
     - buffer host address
     - minimum free space
     - 0
     - final local offset
     - 0
   * - 7
     - ``HAND_BACK_DONE``
     - context in ``[63:56]``, the command's count in ``[15:0]``
     - 0
     - 0
     - 0
     - bit 0: taken

The sequence number counts accepted headers from 0 after reset and wraps at 16 bits. Field C holds it in bits ``[111:96]``, and bits ``[119:112]`` are 0.

.. list-table:: Reasons
   :header-rows: 1

   * - Code
     - Reason
   * - 1
     - no hit in the five blocks, and the chain continues
   * - 2
     - context in the punted state
   * - 3
     - pool has no free block
   * - 4
     - context number of ``CONTEXTS`` or more
   * - 5
     - no hit, and both lists ended within the five blocks
   * - 6
     - unknown opcode
   * - 7
     - the unexpected list continues past the five blocks searched

A refused post reports the first reason that applies in the order 4, 2, 7, 3.

A header gives one of ``RECEIVE_DONE``, ``UNEXPECTED_LANDED`` or ``PUNT``, and an overflow hit that releases its entry gives ``OVERFLOW_RELEASED`` right after ``UNEXPECTED_LANDED``. A ``POST_RECEIVE`` gives ``UNEXPECTED_FOUND``, ``POST_REFUSED`` or nothing, a ``POST_OVERFLOW`` gives ``POST_REFUSED`` or nothing, and ``HAND_BACK`` gives ``HAND_BACK_DONE``.

Events leave in the order in which their headers and commands take effect. An event that reports a message's data (``RECEIVE_DONE``, ``UNEXPECTED_LANDED``, ``PUNT`` and ``UNEXPECTED_FOUND``) leaves only after that message's last DMA write has transferred. The engine holds up to 16 events, and it stops accepting headers and commands before their events could not be held.

Back-pressure
-------------

``dma_ready`` and ``evt_ready`` may fall in any cycle and stay low for any time. Every DMA write and every event then transfers exactly once, in order, with its data unchanged. The east is stalled in a cycle in which ``dma_valid`` or ``evt_valid`` is high and its ready is low. While the east is stalled the engine stops accepting headers, payload and commands. ``hdr_ready``, ``pay_ready`` and ``cmd_ready`` fall within two cycles of the stall, and the engine still takes the header or beat that was offered in those cycles. They follow stalls and the writes and events that a stall leaves queued, never a ready input alone, so a low ``dma_ready`` or ``evt_ready`` stops nothing while nothing waits at the east. With a ready that is high one cycle in two or one cycle in four, headers and commands are still accepted at a lower rate, whatever the alignment of the pattern to the slots.

Registers
---------

Registers are 32 bits wide at word addresses on APB. The core holds them, and each access crosses to the core and back, so ``apb_pready`` is low for several ``apb_pclk`` cycles. Reserved bits read 0. Writes to read-only and read-clear registers are ignored without an error. An address not in the table completes with ``apb_pslverr`` high, reads 0 and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4B540001``
     - block identifier
   * - ``0x004``
     - ``CONFIG``
     - RO
     - ``CONTEXTS``
     - ``[7:0]`` number of contexts
   * - ``0x008``
     - ``RING_BASE_LO``
     - RW
     - 0
     - ``[31:5]`` ring base address bits 31 to 5
   * - ``0x00C``
     - ``RING_BASE_HI``
     - RW
     - 0
     - ring base address bits 63 to 32
   * - ``0x010``
     - ``RING_SIZE``
     - RW
     - 15
     - ``[3:0]`` log2 of the ring size in lines
   * - ``0x014``
     - ``RING_WPTR``
     - RO
     - 0
     - ``[15:0]`` ring write pointer in lines
   * - ``0x018``
     - ``FREE_BLOCKS``
     - RO
     - 256
     - ``[8:0]`` blocks in the pool
   * - ``0x01C``
     - ``PUNTED_0``
     - RO
     - 0
     - punted state of contexts 0 to 31
   * - ``0x020``
     - ``PUNTED_1``
     - RO
     - 0
     - punted state of contexts 32 to 63
   * - ``0x024``
     - ``HEADER_COUNT``
     - RC
     - 0
     - headers accepted since the last read
   * - ``0x028``
     - ``PUNT_COUNT``
     - RC
     - 0
     - ``PUNT`` events since the last read (a depth refusal is not counted)
   * - ``0x02C``
     - ``COMMAND_COUNT``
     - RC
     - 0
     - commands accepted since the last read
   * - ``0x030``
     - ``RING_RPTR``
     - RW
     - 0
     - ``[15:0]`` first ring line that firmware has not read

An RC register returns its count and clears in the same access. An event that would count in the cycle of the clear is kept, so the next read includes it. A write to ``RING_BASE_LO``, ``RING_BASE_HI`` or ``RING_SIZE`` applies to punts decided after the write reaches the core, and its order against headers already accepted is free. A punt decided before the write keeps its ring until its last beat. Firmware sets the ring before traffic starts. A ring write while headers are in flight or ring lines are unread can break the guard, because the guard and the punts already reserved use the ring of their own time, so firmware changes the ring only when no traffic is in flight and every line has been read, and writes ``RING_BASE_LO`` and ``RING_BASE_HI`` in the same pause.

``FREE_BLOCKS`` reads the pool as if every header and command had taken effect whole, in acceptance order. A block taken by a post that is then refused therefore never shows in it. A block that an unexpected append takes because it skips the fourth position does show, also when the post that made it skip is refused. Two changes show in steps: a hand-back flush returns its blocks one a cycle, and the head blocks that a searching ``POST_RECEIVE`` releases show one slot before the block that its append to the priority list takes.

Resets
------

Each domain has its own reset, and either may be asserted alone or with the other. Each reset must be held low for at least 40 ns, which is four ``apb_pclk`` periods and 36 ``clk`` periods, so that the other domain's synchronizer sees it and the register bridge clears both halves of its handshake.

``rst_n`` alone clears the core. All lists become empty, all blocks return to the pool, every context leaves the punted state with count 0, ``RING_WPTR``, ``RING_RPTR``, the sequence number and the counts become 0, and the registers take their reset values. ``hdr_ready``, ``pay_ready`` and ``cmd_ready`` fall as soon as ``rst_n`` falls, asynchronously, and stay low until the core is ready again, at most 8 cycles after ``rst_n`` rises. They are gated by ``rst_n`` at the pin as well as by the synchronized reset, so they read 0 whenever ``rst_n`` is low, also at power-up before the first ``clk`` edge. ``dma_valid`` and ``evt_valid`` are low from the first ``clk`` edge after ``rst_n`` falls. A DMA write, event or partly transferred message in flight is dropped, and a two-beat command whose first beat transferred before the reset is dropped. The APB side sees the core reset through a synchronizer, up to three ``apb_pclk`` cycles after ``rst_n`` falls and again after it rises. An access that the core has not acknowledged when the APB side sees the core reset, or one started while the APB side sees the core in reset, completes with ``apb_pslverr`` high and changes nothing that survives the reset. An access that the core acknowledged before that completes normally. One started while the core is seen in reset ends within a few ``apb_pclk`` cycles, whether or not ``clk`` runs. After a core reset the ring registers hold their reset values (base 0, 32,768 lines), so headers accepted before firmware sets the ring again are punted from host address 0.

``apb_presetn`` alone clears the APB side of the register bridge. The core and its registers keep their state and traffic goes on. An access that was in flight when ``apb_presetn`` fell is performed by the core at most once. It is not repeated after the reset, so a read of an RC register clears it at most once. APB outputs are 0 while ``apb_presetn`` is low. They are gated by the APB side's reset synchronizer, whose flops clear asynchronously as soon as ``apb_presetn`` is low, so no ``apb_pclk`` edge is needed, and ``apb_pclk`` may stop while ``apb_presetn`` is low.

A transfer offered in the first cycle after either reset ends is either accepted and processed as in normal operation or not accepted, as the ready outputs show.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a header and a command of one context
     - acceptance order, header first in the same cycle
   * - two headers on one overflow entry
     - the second sees the offset advanced by the first, and misses the entry if the first released it
   * - a post appended while a search reads its list
     - the search sees the entry if the post was accepted before the search's header or command, and not otherwise
   * - a consume and a later search of the same block
     - the later search sees the position dead
   * - two searches that empty neighbouring blocks
     - blocks are released only from the head, so both stay in the chain until they reach it
   * - an APB read of an RC register and a count in the same cycle
     - the count is kept for the next read
   * - an APB write of the ring and a header in flight
     - order free up to the header's punt decision, after which the punt keeps its ring to its last beat
   * - a reset and a transfer in the same cycle
     - the transfer is not accepted, because ready is low
   * - a hand-back and a header of the same context
     - acceptance order, and a header accepted after an effective hand-back is searched in hardware
