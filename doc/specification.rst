Kofu-TME specification
======================

Kofu-TME is the receive-side tag-matching engine of a dual-port 200G HPC NIC. The chip has one engine per port. Each engine matches incoming message headers against the receives that the host has posted, lands the payload in host memory, and reports completions. We harden it as one flat block, ``kofu_tme``, on ASAP7 at 900 MHz in the slow corner (SS, 0.63 V, 100 C) with the long-life grade applied. It holds nine SRAM macros and about 50,000 standard cells.

The ports, the registers and the matching rules are given in the interface specification (``doc/interface.rst``).

Function
--------

Headers arrive from the packet parser on a 128-bit stream with their payload beside them on a 256-bit stream. Each header carries a 64-bit match word (context, source rank and tag). Matching walks the context's priority list of posted receives and then its overflow list of host buffers for unexpected eager data, four entries a cycle, through four key banks. A priority hit lands the payload in the receive's buffer. An overflow hit lands it at the overflow buffer's local offset, advances the offset, and appends the header to the context's unexpected list, which receives posted later search first. A DMA stage aligns the payload to its host byte offset and emits 32-byte write commands, followed by a completion event. A header whose match lies beyond the first five blocks goes to firmware through a ring in host memory. Registers sit behind APB on a separate clock.

The engine sustains one header every six cycles when the match lies within the first 16 positions searched, and the latency from a header's acceptance to its first DMA write is 14 cycles for every header.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``tme_ingress``
     - west capture, header spacing, ``hdr_ready`` and ``pay_ready``
   * - ``tme_payload_line``
     - registered payload stages from west to east, gated by the advance enable
   * - ``tme_scheduler``
     - six-cycle frames, grants to headers and commands, macro port slots
   * - ``tme_command``
     - command capture and decode
   * - ``tme_context_table``
     - heads, tails, fill counts, punt counts and punted flags of every context
   * - ``tme_slot_valid``
     - 1,024 slot valid bits, snapshot per block read, update
   * - ``tme_walker``
     - block walk, next-block select, addresses to five macros
   * - ``tme_matcher``
     - four masked compares a cycle, first valid hit in list order
   * - ``tme_list_manager``
     - appends, head release, block pool, link and key writes
   * - ``tme_descriptor``
     - descriptor read, offset add, minimum-free compare, forwarding, write-back
   * - ``tme_prefix_adder``
     - the descriptor's 26-bit adds, carry levels kept through synthesis
   * - ``tme_aligner``
     - byte rotation to the host offset, strobes, DMA output stage and skid buffer
   * - ``tme_event``
     - event queue, ordering behind the DMA, output stage and skid buffer
   * - ``tme_apb_regs``
     - APB slave, register bridge, register file and counters
   * - wrappers
     - ``tme_sram_256x128``, ``tme_sram_256x32``, ``tme_clock_gate``, ``tme_sync``, ``tme_reset_sync``

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Word
     - Content
   * - ``fakeram_256x128``
     - ``u_key_bank0`` to ``u_key_bank3``
     - 128 bits
     - match key and ignore mask of one position
   * - ``fakeram_256x128``
     - ``u_desc_bank0`` to ``u_desc_bank3``
     - 128 bits
     - descriptor of one position
   * - ``fakeram7_256x32``
     - ``u_link``
     - 32 bits
     - next-block pointer

Block ``b`` is row ``b`` of all eight banks, so one block read returns four entries, and slot ``i`` of each block lives in key bank ``i`` and descriptor bank ``i``. There are 256 blocks and 1,024 positions shared by all lists of all contexts.

.. list-table:: Key bank word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - key (for an unexpected entry, the header's match word)
   * - ``[127:64]``
     - ignore mask (bits 63 to 56 are 0, and an unexpected entry's mask is 0)

.. list-table:: Descriptor bank word
   :header-rows: 1

   * - Bits
     - Receive or overflow buffer
     - Unexpected entry
   * - ``[63:0]``
     - host address
     - landing address
   * - ``[87:64]``
     - buffer length
     - bytes written
   * - ``[111:88]``
     - local offset
     - bit 88: truncated at landing
   * - ``[127:112]``
     - minimum free (overflow) or cookie (receive)
     - sequence number of the message

.. list-table:: Link word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - next block of the chain
   * - ``[31:8]``
     - unused, written 0

Consuming or releasing an entry needs no SRAM write, because the valid bit of each position lives in flops. The heads, tails and tail fill counts of all lists sit in flops, so a walk knows where a chain ends and never follows a tail block's link word. A new block's link word therefore needs no clearing, and no SRAM is initialised after reset.

Each macro sits behind a wrapper. Each reader registers the read data of a fakeram in the cycle after the read, because the data is valid only in that cycle and cannot be held.

Header pipeline
---------------

A header is one 128-bit flit, presented with the first beat of its payload and accepted with it. The acceptance cycle is cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Work
   * - 0
     - acceptance
     - handshake at the west pins
   * - 1
     - capture
     - west registers
   * - 2
     - context
     - context number decoded, list heads, tails and punt state read with earlier frames' changes applied
   * - 3 to 7
     - walk
     - five block reads, each to the four key banks, the first four also to the link macro
   * - 4 to 8
     - compare
     - four masked compares a cycle, one block a cycle, a hit final as soon as its block is compared
   * - 9
     - select
     - first live hit over 20 positions in list order, punt decision
   * - 10, 11
     - descriptor
     - descriptor read, then offset add, minimum-free compare, clipping and host address
   * - 12
     - align
     - byte rotation by the host offset
   * - 13
     - transport
     - wire stage to the east strip
   * - 14
     - output
     - output register, ``dma_valid``

The total of 14 cycles leaves two of the 16 allowed. The payload takes the same 12 cycles from the west capture to the aligner through the payload line.

Frames
------

Every header, and every command that must search, owns a frame of six cycles that starts in its acceptance cycle. A new frame can start six cycles after the previous one. The header spacing rule lengthens this for messages that need more than six output beats. In a frame each macro gives its cycles as follows, counted from the frame's acceptance cycle.

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads
     - Writes
   * - key banks
     - cycles 3 to 7 (the walk)
     - cycle 8
   * - link macro
     - cycles 3 to 6 (the walk)
     - cycles 7 and 8
   * - descriptor banks
     - cycle 10
     - cycles 11 to 15

Consecutive frames overlap. Frame n+1 reads its list head in cycle 8 of frame n and walks in cycles 9 to 13, while frame n selects its hit in cycle 9 and writes back afterwards. The following mechanisms keep each frame's outcome equal to processing the items one at a time in acceptance order.

- Appends are made visible by timing. A post carried in frame n writes its key in cycle 8, its tail link in cycle 7 or 8, and sets its valid bit at the end of cycle 8. The walk of frame n, which reads until cycle 7, does not see it, and frame n+1, which reads from cycle 9, does.
- Valid bits are taken as a snapshot in the cycle after each block read, consistent with the key data of that read. At select the snapshot is masked with the one consume or release that the previous frame decided after the snapshot was taken.
- A hit in block k is final when block k is compared, because no block ahead of it had one. Head releases are therefore written by the end of cycle 7, and the next frame's context step in cycle 8 starts past a released head block. A release uses the link words that the walk returned, which is why only the first four reads, whose links are read, can release a block. An overflow entry released by the minimum-free rule is known only in cycle 11, so its block stays in the list for the next search to release. That search counts the late release when it tests its head block by cycle 7, and the mask at select covers it.
- The next frame's context step takes the writes of the current frame's cycle 8 by forwarding: a carried append, and the priority append of a searching receive that missed.
- A carried append waits for its frame's header. If that header is of the same context and is punted, the post is refused, because it is ordered after the punt. The refused post is taken back whole: its block returns to the pool, and its context's tail and fill keep the values from before it.
- When the frame's header empties and releases the tail block that a carried post of the same context extends, the post's new block becomes the list's head as well as its tail.

Where a hazard is rare, the engine stalls instead of forwarding. Unexpected appends decided in frame n land in frame n+1's write cycles, and only a search command reads the unexpected list, so a search command whose context has a header in flight waits one frame. A header's unexpected append writes the context table and the valid bit in cycle 11 of its frame, the link word and the descriptor in cycle 13 and the key in cycle 14, so a search frame of that context, which starts two slots after the header at the earliest, reads the table in its context step in cycle 14 and walks from cycle 15. The descriptor write-back of frame n lands before frame n+1 reads its descriptor in cycle 16, and a forwarding register of the last word written gives the next header on the same entry the updated offset and minimum-free outcome as well.

Commands
--------

A command is held in ``tme_command`` until its frame or append slot. While a command that needs a frame waits, ``hdr_ready`` stays low, so no header overtakes it. Such a command takes three slots: an empty slot, its frame and another empty slot. The empty slot ahead lets the header before it finish its unexpected append, and the one behind lets the command's own append commit before the next context step. Every ``HAND_BACK`` takes a frame in this way.

A header waits when ``hdr_valid`` is high in a slot's last cycle (phase 5). When no header waits, a command is taken for the next free slot. While a header waits, a command is taken only once seven slots for each slot of the last command frame have passed since that frame. A frame of three slots is followed by 21. Commands therefore take at most one slot in eight, their empty slots included, and streaming headers go at 6.86 cycles a header or better, also when every command needs a frame. Every slot counts, also one that no header could take because of a long message's spacing or the ring guard, so a command never waits more than those 21 slots behind headers that cannot go. ``cmd_ready`` is decided before the opcode is known, so this wait applies to every command, and a post that needs no search also waits behind a recent command frame while headers keep arriving.

A ``POST_OVERFLOW`` needs no search, and neither does a ``POST_RECEIVE`` into a context whose unexpected list holds no block, with no unexpected append of that context decided, unless the header of its own slot is of that context, can land, and matches the receive. A header can land only when its context has a live overflow list at its context step. The receive's key is compared with the frame header's match word under the receive's ignore mask in phase 3, and the result is registered for phase 4, so a receive accepted in phase 3 counts as matching. Such posts are carried as appends in the write cycles of the current frame, ordered after that frame's header, whenever the pool can serve both the post and the unexpected append that the frame's header may make. The post is classified in phase 4 of the slot in which it is accepted. By then the previous frame's carried post has taken its block (phase 1), and the block that the previous frame's unexpected append takes in the next cycle (phase 5) is subtracted. A post that needs a new block is then carried when two blocks remain, or one when the frame's header cannot append, which is when its context has no live overflow list at the header's context step. Posts at the header rate that do not match the header of their own slot therefore cost no header frames, also when the headers' context has an overflow buffer. A post that needs no search otherwise waits for a frame of its own only when the pool cannot serve both (below).

The post's key and the unexpected key of the previous slot's header are both written in cycle 8 of the current frame, and each position of a block lives in one key bank, which takes one write in that cycle. When both fall on one position, ``tme_command`` moves the unexpected append one position on (``unexpected_skip``). The post is classified in phase 4, so the append commits in phase 5 with the skip from a register, and the two keys always go to different banks and neither waits. From the fourth position the append moves to the first position of a new block, and the post is then carried only when the pool can serve that block and the header's own append as well. The skipped position is never set valid. The search and the head release treat it like a consumed entry, so a block with one is released once its other positions are dead. Each skip costs one position of the pool and one position of the search depth of the unexpected list, so an unexpected list whose every other position is skipped holds ten messages in the five blocks that a receive searches. Without it, k lists of posts filling one position in k write cycles in a row beside k landing contexts would need k keys waiting for their banks. A carried post writes its key before its frame's select, so it counts for its bank even when it is refused after a punt, and its forwarded append counts at the next header's context step.

Lists and the pool
------------------

Appends fill the tail block's next position and take a new block from the pool when the tail is full. An unexpected append can pass one position (see Commands). A block is released to the pool only from the head of its list, by a search that read it among its first four reads, as the interface specification states. The engine therefore never rewrites a predecessor's link, and releasing neighbouring blocks in consecutive frames cannot leave a freed block in a chain. Dead blocks in the middle of a list stay linked until they reach the head.

The pool is a map of 256 free bits in flops, reset to all free, with a registered pick of the first free block. The pick serves both allocations that a frame can make, the carried post's in cycle 7 and the unexpected append's in cycle 11, because the pick is updated two cycles after each allocation and the two allocations never fall closer. The pool keeps two counts. The exact count of free bits serves the command classification. ``FREE_BLOCKS`` reads a count of its own, which takes a frame's head releases, its unexpected append and its carried post's block together in cycle 11, once select has shown that the post stands, so a post that is taken back after a punt never shows in it. A block's four valid bits are cleared when it is allocated, so no SRAM is initialised. The free list is kept in flops because the link macro has no spare read cycle for a free-list pop at the full header rate (four walk reads and two writes in every frame). The link macro therefore holds only the chains. A hand-back flush walks its chains at one block a cycle while new frames wait.

Tail links are written in the link macro's write cycles of the frame that appends them, so the next walk follows them. A link write never waits and needs no queue.

Punts
-----

The firmware ring is guarded by a read pointer that firmware advances. At acceptance every header reserves the ring lines that it would write if it were punted, and the reservation becomes the write pointer's advance or is dropped at select. ``hdr_ready`` stays low while fewer than 2,049 lines, the lines of the longest message, remain free beyond the reservations. At select a punt samples the ring base and size with the write pointer, and its delivery carries its line within the ring and the ring size to the aligner. The aligner counts the lines against that size and, at the ring's end, steps the address back by the ring's lines less one, so the ring registers are read once for each punt and a later write never moves the rest of it.

Each context has a punted flag and a 16-bit punt count in the context table. The context step reads them with the previous frame's punt applied, and select checks again. A ``POST_RECEIVE`` that is refused for depth (reason 7) sets the punted flag at its select in the same way as a header punt, but leaves the count alone and writes neither the ring nor a ``PUNT`` event. Later frames and carried posts of the context see the flag exactly as after a header punt, so a hand-back is needed before the context is matched in hardware again. A punt writes the payload to the firmware ring at the ring write pointer and advances the pointer by the beats written. Ring writes start at a 32-byte line, so a punt never needs more output beats than the spacing allows.

Back-pressure
-------------

The match pipeline never stops. Back-pressure from ``dma_ready`` or ``evt_ready`` fills the east skid buffers, whose occupancy freezes the payload line and the output stage through clock-gate enables and stops new frames. Frames already in flight complete into a queue of four deliveries ahead of the aligner, which pairs each delivery with its first payload beat when the line moves again. The east holds are registered from stalls (an output valid while its ready is low) and the skid occupancy, so ``hdr_ready`` and ``pay_ready`` fall a cycle before the line can freeze and no beat ever reaches a frozen line. The west capture therefore needs no spare entry. A ready input that is low while its output has nothing to send raises no hold, because a ready pattern that is low in the last cycle of every slot would otherwise block every header and command slot for as long as it lasts. The three output entries of the aligner and of the event stage each form a ring with one-hot head and tail pointers, and an entry loads only when a line or an event enters it, so ``dma_ready`` and ``evt_ready`` move the pointers and reach no enable of the entries.

Events leave in processing order from a queue of 16. An event that reports a message's data waits until the aligner reports that message's last write, and messages complete in sequence order. New frames stop while fewer than eight queue entries are free, so that each frame in flight has room for its events.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Shift
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The modes are ``func`` and ``shift``, in ``constraints/func.sdc`` and ``constraints/shift.sdc``. Uncertainty is 33 ps for setup and 8 ps for hold on every clock in both modes. Setup is signed off at SS and hold at SS and FF, with 5% OCV early and late on cells and nets and the 6% late aging derate on every cell in data and clock paths. A cell's late derate is therefore 1.113. The SRAM views are typical only, so the macros take 10% for the view times the aging, 1.166 late.

The only crossings are the register bridge (a level request and acknowledge, with held data qualified by the synchronized request) and the two reset indications. No other signal crosses between ``apb_pclk`` and ``clk``.

Resets
------

Each domain has its own active-low reset, ``rst_n`` and ``apb_presetn``. Each passes through a two-flop synchronizer that asserts asynchronously and releases on the clock of its domain. Control registers take the synchronized reset synchronously, and datapath registers have no reset. Every clock-gate enable is forced on while its domain's reset is asserted, so that gated control registers see the reset. The ready outputs are forced low asynchronously while their domain's reset is asserted.

The register bridge uses a four-phase level handshake, so a reset can only lower a request and never replays one. Each side sees the other side's reset through a synchronizer, clears its half of the handshake, and the APB side completes an access that was in flight with ``apb_pslverr``. The APB side sees the core's synchronized reset, which rises two ``clk`` edges after ``rst_n``. An access that starts while the APB side sees the core in reset starts whatever the synchronized acknowledge holds, raises no request to the core, and completes with ``apb_pslverr`` two ``apb_pclk`` cycles into its access phase. The core's acknowledge flop clears only on a ``clk`` edge and can power up high, so with ``clk`` stopped the access would otherwise never start. With ``clk`` stopped after ``rst_n`` rises, the core stays in reset and every access ends in this way, and for up to three ``apb_pclk`` cycles after the core leaves reset an access still ends in this way without reaching the core.

The minimum reset length follows from the slower clock. The other side must see the reset through its two-flop synchronizer (two edges of its clock) and clear its half of the handshake on the next edge, and one more period covers the asynchronous phase between the clocks. That is four ``apb_pclk`` periods, 40 ns, for either reset. The core pipeline clears at the first ``clk`` edge, because every control register resets synchronously with its clock gate forced on, and 40 ns is 36 ``clk`` periods.

Timing budgets
--------------

.. list-table:: Block walk at SS
   :header-rows: 1

   * - Item
     - ps
   * - period less setup uncertainty
     - 1,078
   * - link macro clock to output (218 × 1.166)
     - 254
   * - address setup at the five macros (50 × 1.166)
     - 58
   * - left for the select, the valid check, the fanout to 45 address and enable pins, and the wire
     - 766

The selects of the next-block multiplexer (forwarded link, end of the priority chain) are registered in the cycle of the read, so only a two-input select and the address fanout sit behind the link macro's output.

The descriptor update starts from the read data as the bank's output register holds it, or from the forwarded copy of the last word written, and it is not registered again before the adds. The offset add, the minimum-free compare and the forwarding select must fit in one cycle with the same derates. The offset and landing-address adds are therefore 26-bit parallel-prefix adds in ``tme_prefix_adder``, whose generate bits are kept level by level so that synthesis cannot turn the tree into a chain (run route-20), and the over-length and release compares reduce the three terms in a carry-save layer ahead of the same kind of add. With them the worst placed path is the clip of the overflow bytes, at -36.9 ps in run place-06. The payload's byte rotation is five levels of 2:1 selection across 256 bits and has a cycle to itself.

Every macro input needs 50 ps of hold, which is about five delay cells at FF, so the pin channels keep room for them.

Port budgets leave each port register inside the block 1,078 ps less the external delay: 633 ps at the west, 523 ps at the east, and 5,467 ps of the APB's 10 ns.

Synthesis
---------

Yosys maps the RTL to the kit's LVT cells and infers a clock gate for every group of eight or more registers with one enable (``flow/lib/synth.tcl``). Every array is mapped to flops one word at a time right after reading. The generic pass would otherwise take the queues for memories and pack neighbouring words into one wide word with new bit names, and the sign-off check against the RTL, which pairs registers by name, then left the queues and every register behind them unproved (run synth-02). Each flop takes the name of the register bit it drives. Adds, increments and compares get a Sklansky parallel-prefix carry from Yosys's choice library in the generic pass, because the default carry unit is a ripple that ABC mostly keeps, and a counter's carry then took seven ``OR5`` gates (run synth-03).

Test
----

The block has full scan with 16 chains. Chain 0 holds the ``apb_pclk`` flops and chains 1 to 15 the ``clk`` flops, stitched by placement and reordered after the clock tree (see below). Because no chain mixes clocks, no lockup latch is needed. The clock gates are ``ICGx1_ASAP7_75t_L`` cells in ``tme_clock_gate``, with ``scan_en`` on the test-enable pin. Only the four reset synchronizer flops have an asynchronous reset. They stay off the chains, because ASAP7 has no scan flop with an asynchronous reset. Each ``scan_out`` is gated by ``scan_en``. In shift mode the ``SE`` pin of every scan flop is held at 1 and both resets are held inactive by case analysis, while ``scan_en`` itself stays free. OpenSTA passes no clock edge through a clock gate whose ``SE`` is held at 1, so holding ``scan_en`` would leave every flop behind a clock gate, and every ``scan_out`` whose chain ends on one, untimed. In func mode ``scan_en`` is 0 by case analysis, so the scan outputs are constant there.

The tester changes ``scan_en`` only between shift and capture, with both clocks stopped, so no mode times its setup. In shift mode it keeps the scan ports' budget of 4,500 ps against ``clk`` for hold. The flow leaves ``scan_en`` free in func mode with its setup paths cut, so that hold repair sees the scan paths (``SI`` to ``CLK``) whatever the case analysis of func mode leaves of them. Sign-off times them in shift mode, behind the clock gates too, and ``scripts/check_constraints.tcl`` fails on an unconstrained endpoint in either mode. In shift mode ``scan_en`` counts from the mean clock arrival with a zero budget and one core period to every endpoint, and its path to the gated scan outputs is not timed, because the tester reads the chains only after the clocks run again.

Clock tree
----------

Both trees are built from the placed netlist by the flow's tree builder (``flow/kofu_tme/clock.tcl``). Every register and SRAM clock pin sits exactly one cell below a common gate level, behind a clock gate or behind a stand-in buffer. The builder balances the tree above that level with the gate-level cells as its sinks, and no tree is built below them.

Each clock cell is derated 0.95 early and 1.113 late, and each clock wire 0.95 and 1.05. The timer credits back the pessimism on the part of the tree that launch and capture share, so only the two branches below their last common cell cost slack. For setup the launch branch is taken late and the capture branch early, which costs 0.113 of the launch branch's cell delay and 0.05 of the capture branch's. For hold the two swap. Two branches of U ps each therefore cost 0.163 U of setup slack and as much of hold slack, on top of the nominal skew between them.

.. list-table:: Derate cost of two unshared branches, at the corner of the check
   :header-rows: 1

   * - Unshared delay of each branch (ps)
     - Setup or hold slack lost (ps)
   * - 50
     - 8
   * - 100
     - 16
   * - 200
     - 33
   * - 300
     - 49
   * - 400
     - 65

We let the derates take no more than the uncertainty, 33 ps for setup and 8 ps for hold. Setup then allows 200 ps of unshared tree on any path, and hold allows 49 ps.

- Every register shares the pin's buffer, the trunk with its second buffer and the tree's root buffer, which take 101 ps at SS on the global routes of run cts-02. A path between the far ends of the block stays within the setup allowance if the insertion delay is at most 300 ps at SS.
- 49 ps is about one leaf buffer and one gate. Registers that pass data to each other without logic must share the tree down to the leaf buffer, which the gate copies give each gate's nearby registers and the scan reorder below gives the chains.
- The skew target of 60 ps at SS, TT and FF comes on top. It holds for every register and SRAM clock pin of a clock, except the four descriptor banks, which are clocked early on purpose (below), so it bounds the nominal skew of every other path.

The registers of run cts-02 arrive at 305 to 360 ps at SS, so a path between the far ends of the block loses about 40 ps to the derates, 7 ps more than its allowance. Each level of the tree costs about 33 ps at SS, and fewer levels would need more load on each leaf net than the 50 ps slew limit allows with these cells.

The tree is built in these steps.

- Each clock gate is copied for every group of at most 20 of its registers that fits in a 20 um box, found by halving the placement, and each copy stands at its group's centre. The copies share the enable and ``scan_en``. A gate with a single group moves to its centre too, because global placement sees no clock net and leaves a gate beside its enable logic. In run place-07, 24 gates of the context table stood 30 um from their registers in the mouth of the upper key channel, and their trees overflowed the first global route there by 789 tracks. Every gate starts as an ``ICGx8DC``.
- The ungated registers are grouped the same way, and each SRAM clock pin is a group of its own. For the build each group hangs on a clock gate, so that the builder sees one kind of sink, and afterwards that gate is replaced by a ``BUFx12f`` stand-in (``clock_leaf_delay_*``). ``BUFx12f`` is within 3.2 ps of ``ICGx8DC`` at SS and within 1 ps at FF for loads of 15 to 30 fF.
- The builder skips the gate outputs, so that it builds no tree below the gate level.
- The descriptor banks are clocked two tree levels earlier than their leaf after the build, so that their read data comes earlier. The descriptor update behind them missed by up to 96 ps at placement in run synth-03, while their inputs, which come from registers, had 260 ps or more to spare. The two banks on each edge share a chain of their own, which keeps the tree's stage count. It starts with a ``BUFx12`` twin of the level-2 tree buffer above the banks, on that buffer's input net and beside it, followed by two ``BUFx16f`` at a third and at two thirds of the way from the twin to the banks' pins. The chain is built after the tree buffers have moved towards their loads, so the level-2 buffer keeps the loads and the place of the built tree. Hung on the level-2 buffer's own net, the chain's first buffer would load it with a branch of about 40 um and draw it towards the edge, and every register below it would be clocked later than its twins in the other quarters. The pins lie on the north and south edges, about 100 um from the source, and stand-ins hung on the tree net itself would stretch that net to the edge, further than one tree buffer drives within the clock slew limit.
- The builder's H-tree stops at regions of up to 15 leaf buffers unless a fanout limit is set, and such regions gave nets of 60 um with 96 ps of slew at SS on placement estimates, so a fanout limit of 8 holds during the build. The tree buffers are ``BUFx16f``, and each leaf ``BUFx12`` drives up to four gate-level cells within 15 um.
- The aligner's transport gate (``u_aligner.u_transport_gate``) clocks other gates. Its copies for those gates move after the build from their leaf net to the net above it, so that the outer gate takes the place of the leaf buffer and the inner gates' registers stay near the median.
- Each tree buffer whose loads lie far off then moves from its driver towards their centre, to where its input wire and its longest output wire are about equal, if that shortens the longer of the two by 10 um or more. Levels go from the root down. The builder stands each buffer at the centre of its region, and in the north band, where the punt counts and APB registers are sparse, route-15's level-6 buffers stood 30 to 80 um from their loads (63 to 76 ps of slew on the global routes). In run cts-03 the step moved 84 buffers, and the global routes then had no tree net above the leaf level over 45 ps.
- A ``BUFx16f`` below each clock pin on the north edge drives the trunk down the cluster gap to the tree's root, and a trunk longer than 60 um gets a second one halfway. No unbuffered clock wire is longer than the pin stub (DR12).

The leaves are then balanced (``flow/lib/balance.tcl``). A gate-level cell that the builder left on a net above the leaf buffers gets a leaf buffer of its own. A gate-level cell whose registers arrive more than 20 ps from the median moves to the leaf net within 25 um that brings them closest, as long as that net then holds at most four cells. A gate-level cell faster than the median gate delay by more than 3 ps then steps down one size of its family, ``ICGx8DC`` to ``ICGx2p67DC`` (whose clock inputs load alike) or ``BUFx12f`` to ``BUFx8``, while its output slew stays within 45 ps. After global routing the flow routes again every trunk that left M6 and M7 (see below) and moves gate-level cells once more by the same rule on the global routes. While the median of the gated registers is then more than 15 ps later than that of the ungated ones, each stand-in gets another ``BUFx12`` ahead of it.

The tree step also moves a register that the builder left on a net of the upper levels to the nearest ungated leaf net of its clock, and a leaf net of one or two registers that arrives more than 50 ps ahead of the median to the nearest leaf net within 15 ps of it (``flow/lib/cts_hold.tcl``). Neither happened in run cts-02.

The chains are stitched by placement before the tree exists, so most links join flops on different leaf nets, whose clock paths part high in the tree, and the derates then count on both sides below that point. After the tree, each chain keeps its flops and its last flop and is reordered so that the flops of one leaf net follow each other (``flow/lib/scan_order.tcl``). Leaf groups follow each other from the scan input by the nearest group centre, and flops within a group by the nearest flop. A synchronizer's second stage stays behind its first. On run route-03's tree this raised the links within one leaf net from 3,562 to 11,581 of 14,343, and the hold endpoints below 5 ps at placement estimates fell from 9,173 to 4,987 (scan inputs from 5,540 to 1,386). The reordered links can be tens of microns long, so the flow's stages leave them untimed for setup, which sign-off judges in shift mode.

Nets above the final buffer level route on M6 and M7 as the clock-trunk grade asks. Such a net drives buffers, inverters and clock gates only, and no register or SRAM clock pin, so the nets that feed clock gates and the copies of the aligner's outer transport gate count as trunks as well as those that feed stand-in buffers. The nets from the gate-level cells to the register and SRAM clock pins route on the signal layers. The project's clock check, the reroute of low trunks and ``scripts/check_clock_layers.py``, which traces the trees in the routed DEF itself and fails on a trunk that the list misses, all use this rule. In route-05, 140 of the 2,125 such nets ran more than 3 um below M6 in the routed DEF.

- 118 had their global route on M6 and M7, and detailed routing joined their pins on M2 to M5 inside the pin-access guides. 104 of them were the first net below a clock gate, where the builder's subtree root drove two buffers a few microns apart. The gate level has no such subtrees.
- 22 had global routes below M6. A scratch run of route-05's first global route left 8 trunks there, among them 6 of the 22, although the gcells read along them used 1 or 2 of their 9 tracks on M6 and M7 (``clknet_4_10__leaf_clk`` ran on M4 and M5 alone), and an incremental route of those 8 nets put all of them on M6 and M7. The other 16 came from the incremental routes of the repairs, 10 of them at x 55 to 59 um, y 148 to 158 um, around the cell below ``u_key_bank1`` that the first global route found 199 tracks over.

After the first global route the flow therefore finds every trunk whose guides run more than 3 um below M6 and routes it again. The router takes a net again only when one of its pins moves to another gcell, so the trunk's driver moves one gcell for one incremental route and back for a second.

The 12 clock pins over 50 ps at TT in route-05's sign-off sit on five leaf nets of context table, matcher and list manager registers at x 49 to 70 um, y 143 to 175 um, around the same cell. Their global routes already detoured, and ``u_context_table.head[120]`` read 328.6 ps at SS on route-05's global routes. In the routed layout its net of four registers, 12 by 21 um across, had 234 um of wire, 229 um of it on M2 to M5, up to the north edge and back. Every leaf net of the gate level spans at most 20 um, and no clock pin of run cts-02 is over 50 ps on its global routes.

On route-07's global routes one trunk, ``clknet_6_1__leaf_clk`` with six leaf buffers over 40 by 56 um, reached 53.5 ps at SS. After the balance on the global routes, every tree net whose sinks see more than 45 ps at SS therefore gets a second driver of the same cell on the same input, placed amid the half of its loads farther from the first, and that half moves over (``flow/lib/grt.tcl``). Both drivers stay at one level, so the moved sinks come earlier by the wire delay saved. On route-07's database this split two nets and left the worst clock sink at 44.1 ps at SS (scratch run on its global routes). A split net can still be slow at its far half, and each new driver loads the net above it, so the step repeats up to three times, and the nets are judged once more after the last pass so that a net left over 45 ps shows in the stage's log. In route-08 a single pass split two nets, and ``clknet_6_21__leaf_clk`` went from 73.6 to 53.6 ps at the aligner's inner clock gates. A scratch run of the repeated step on route-08's database after hold repair split three more nets and left the worst clock sink at 44.7 ps, with setup 5.2 ps worse (-106.3 ps) before any repair. In route-15 the step made 26 splits in three passes and climbed from slow level-6 nets to ``clknet_3_5_0_clk``, which left ``clock_split_23/A`` at 66.0 ps at SS in the routed layout. With the tree buffers moved towards their loads, one pass split 12 leaf nets in run cts-03.

``scripts/check_clock.tcl`` reports insertion delay, skew and the worst clock slew at SS, TT or FF, on the extracted wires of a routed database, on the global routes of a globally routed one, and on placement estimates before that. It fails on a clock pin over 50 ps, a skew over 60 ps, or a clock net with loads that has no parasitics, and ``make final-checks`` runs it at all three corners. The extractor's results reach the timer only through a parasitics file, so the check writes the file and reads it back, and it sets the kit's via resistance on the technology first, since the LEF leaves it at zero. The skew is taken over every register and SRAM clock pin except the four descriptor banks, whose lead the check reports separately and holds between 45 and 85 ps at SS and between 25 and 50 ps at FF. At TT the lead is reported only. That is two tree levels with about a third of their delay either way, because the descriptor update needs the lead and the banks' inputs and hold margins would not stand much more. On a global route the check also measures the trunks' guides against M6 and M7 with the same 3 um allowance that ``scripts/check_clock_layers.py`` applies to the routed DEF.

.. list-table:: Clock tree on the global routes, clk
   :header-rows: 1

   * - Figure
     - route-05
     - cts-02
   * - skew at SS over every clock pin (insertion delay)
     - 205.9 ps (502.6 to 708.5 ps)
     - 86.9 ps (272.9 to 359.8 ps)
   * - skew at SS without the descriptor banks
     - not read
     - 54.7 ps (305.1 to 359.8 ps)
   * - skew at FF over every clock pin
     - 164.9 ps (300.6 to 465.5 ps)
     - 56.8 ps (173.5 to 230.3 ps)
   * - skew at FF without the descriptor banks
     - not read
     - 38.4 ps (191.9 to 230.3 ps)
   * - worst clock slew at SS and FF
     - 328.6 ps and 319.2 ps
     - 48.2 ps and 41.9 ps
   * - trunks, and trunks below M6 and M7
     - 2,125 and 22
     - 133 and 0

On route-05's extracted final database the check reads a skew of 194.2 ps at SS and 150.3 ps at FF, against 105.7 and 63.9 ps when the same database is timed on pin loads alone. Run cts-02 stops at global routing, so its tree has not been extracted.

Placement and routing
---------------------

Global placement targets a density of 0.62 and pads every cell by one site on each side. Each later legalisation keeps one free site to the right of each cell (``flow/kofu_tme/setup.tcl``, ``flow/lib/place_global.tcl``, ``flow/lib/load.tcl``). The tree, the repairs and the hold cells add about 20 points of fill where the registers gather, and without the padding the fullest 10 um bins reached 97% (run route-02), where detailed routing found no room on M2 and M3. The padding costs setup slack at placement (run route-03).

Each data port has a dedicated buffer beside its pin, put in at placement (``flow/lib/place.tcl``), so that the block's timing model sees one known cell at each port. In route-04, without them, 48 ports met logic directly.

The global router reserves part of each layer for detailed routing: 40% of M2, 30% of M3, 15% of M4 and 10% of M5 to M7 (``flow/lib/grt_settings.tcl``), so that more wire goes to M4 and M5, since M2 and M3 carry the pin access of the cells. Detailed routing runs until a pass ends with no violation, up to the pass that ``ROUTE_ITERATIONS`` names (``flow/lib/route.tcl``). It defaults to 64, as the router does.

The ECO stage (``flow/lib/eco.tcl``, ``flow/kofu_tme/eco.tcl`` and ``flow/lib/eco_round.tcl``) extracts the routed wires and repairs the block in ``ECO_ROUNDS`` rounds, one by default. The extraction runs on a copy of the database in a process of its own (``flow/lib/extract.tcl``), because ``extract_parasitics`` drops the router's patches from the wires that it reads, and a database written after it breaks the M2 minimum area. It sets the kit's via resistance on the technology first, as sign-off does, since the LEF leaves it at zero. Each round repairs the electrical limits with 20% margin, then setup by sizing with 20 ps margin, then hold by delay cells with 8 ps margin, then the electrical limits again for the nets of the delay cells, all inside an incremental global route so that each changed net gets a route. The electrical repairs leave out every net on a path within 20 ps of failing setup whose pins are at 70 ps or less, because a repeater there costs 30 ps or more, and the threshold swap below takes the driver of any pin that the reroute leaves over 70 ps to SL. After each repair the changed nets are timed on their placement estimates and every other net on its extraction. Both go into one parasitics file, since ``read_spef`` drops every net that its file leaves out. Hold and the electrical limits are repaired again on those estimates, three times at most. The cells already placed are locked while the new ones are legalized once. Every signal net then loses its wires, and the whole block is routed again inside its global routes, because a detailed route that kept the wires of unchanged nets stopped on their pins without an access point (``DRT-1231``). The margins cover the change of each net's coupling when its neighbours are routed again. The reroute has given back 8 to 25 ps of setup, and 4.3 ps of hold on the worst input path at FF in route-25.

The final stage (``flow/lib/swap.tcl``) takes the last picoseconds without touching a wire. Every L cell on a path with less than 5 ps of setup slack, and the driver of every data pin over 70 ps at SS, changes to its SL twin, which has the same footprint and pins. A swap goes back if a hold path through the cell falls below 3 ps. Each endpoint still below 3 ps of hold at SS or FF then gets the SL cells of its worst hold path back to their L twin, nearest the endpoint first, where setup through the cell keeps 5 ps and the pins that it drives stay within 70 ps at SS. The margins cover the difference between the flow's extraction and sign-off's, which has read up to 2.5 ps worse. The stage runs in a process that has not routed, because the rounds' incremental global routes hook the global router into every later cell change of their session, and a swap there crashed openroad.

The GDS is streamed from a copy of the final DEF with one wire segment a statement (``scripts/def_stream.py``), because the stream step's DEF reader gives the points of one statement a single path with only the extensions of its end points.

The port budgets count from the register nearest the mean clock arrival, and sign-off picks that register with the extracted wires read. The ECO stage therefore reads the constraints again after each extraction, and the swap reads the parasitics first. In route-16 the stage had picked another register before its extraction, saw the input paths at FF at +0.8 ps, and sign-off found 35 of them missing hold by up to 5.4 ps. Route-17, with the constraints read again, passes hold at every corner in sign-off.

Hold repair
-----------

Hold is repaired once the block is routed globally, with the slow and fast corners loaded together (``flow/lib/grt_hold.tcl`` and ``flow/lib/hold.tcl``). ``repair_timing -hold`` showed no progress in 12 minutes on this block with propagated clocks, so the flow puts one of the kit's ``HB1xp67`` to ``HB4xp67`` delay cells a round right ahead of each endpoint that misses hold by more than the 5 ps margin at SS or FF. A cell there delays only the paths that end at that pin, so it goes in only where the endpoint's setup slack at SS stays at least 20 ps after the cell's late delay. The cells of each round are routed incrementally, and the rounds stop when no endpoint can take another cell. Endpoints whose setup slack allows no cell are listed in the stage's log and stay as misses.

The delay cells are barred from synthesis and timing repair (the kit's ``xp`` cells), and only this stage uses them, by name.

The delay cells are weak. Ahead of an SRAM pin or on a long wire their output passes the slew limit, and the setup repair sizes cells after the first electrical repair. On route-07's global routes, after hold repair, 907 pins were over 75 ps at SS, 130 of them delay cell outputs (up to 110.9 ps). The flow therefore repairs the electrical limits again after the hold rounds, with 5% margin on slew and capacitance, and where that swaps a delay cell for a buffer the endpoint comes back in up to three more hold rounds, which put in ``BUFx2`` cells. The first electrical repair after global routing keeps 10% margin, for the difference between global routes and extraction. The repair leaves the output port buffers alone, so a port buffer whose output is over 60 ps at SS then steps up two sizes (``BUFx2`` to ``BUFx4f``). In scratch runs on route-07's database the repair after hold and the hold rounds behind it left 220 pins over the limit on the global routes, all of them output ports and their buffers, which legalization had moved up to 14 um from their pins. Stepping up 343 port buffers left one pin over the limit (76.2 ps at SS). Setup went from -46.8 ps to -89.3 ps because the 134 um net of ``u_descriptor.read_slot[0]``, which had 130 ps of slew, got two repeaters, and the descriptor read path then showed its delay.

Sign-off levels
---------------

The block is one flat level. Because sign-off times it whole, there is no flat-timing script between levels and no timing model of a lower level.

Floorplan
---------

The floorplan follows the data flow from west to east. The die is 1.5 times as tall as it is wide, with west and east as the long edges. Its size is derived from the netlist after the scan swap so that cells, taps and macros fill 53% of the core with a core margin of 2.16 um. The RTL is frozen at the state of run place-06, and the outline is fixed with it. The floorplan script takes the die from ``flow/kofu_tme/setup.tcl``.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 164.052
     - 245.16
     - 40,219
   * - core
     - 159.732
     - 240.84
     - 38,470

The die is 1.494 times as tall as it is wide. The cells, taps and macros of the scan netlist take 20,156 um2, 52.4% of the core, and with the taps they fill 53% (floorplan of run route-01). From the freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

From west to east the floorplan holds:

- a west strip of 21.8 um with the header and payload capture and the context table, because the context step follows the capture directly,
- the key cluster, whose four banks form two mirrored pairs facing each other across a 15 um pin channel, one pair flush with the north core edge and one with the south,
- a 15 um gap between the clusters, where ``clk`` and ``rst_n`` enter from the north edge, so the clock root stands beside its pin and no macro lies under it,
- the descriptor cluster, laid out the same way but with its banks turned the other way up (below),
- an east strip of 26.1 um with the aligner and the DMA, event and command registers.

The two strips share what the clusters and the gap leave of the core width in the ratio 25 to 30.

A fakeram has all its pins on its west edge, with the read data at one end, the write data in the middle and the address, enable and clock pins at the other end. The west macro of each pair is mirrored about the y axis, so both face the channel. In the key cluster the upper pair is flipped about the x axis, so the address, enable and clock pins of all four lie at the band's edge, for the block walk, while the read data pins and the compare logic beside them lie at the far ends. In the descriptor cluster the lower pair is flipped instead, so the read data pins lie at the band's edge and the address pins at the far ends. The descriptor update adds behind the read in the same cycle, and with the read data at the far ends (route-10) each bit crossed about 100 um to the update logic, up to 250 ps at SS. The descriptor addresses and write data come from registers and have the cycle to reach the far ends (at least 111.7 ps of setup slack at SS on the global routes of run place-09). A 70 um band across the middle carries the walker, the matcher's hit logic, the slot valid bits, the scheduler and the payload line, and the link macro stands in it just west of the mouths of the key channels, mirrored so that its pins face them across a 2 um gap. In route-05 it stood in the mouths themselves, where the first global route found one cell 199 tracks over. With the macro outside the mouths that cell is clear, but in run place-07 the overflow appeared in the mouth of the upper key channel, because its cause was a pile of clock gates there (see the clock tree section). The cluster gap is 15 um because every strip, gap and band must be at least 15 um wide for its rows to get taps.

The macros are found by master and instance name and placed by script (``flow/kofu_tme/floorplan.tcl``). Pins are placed by prefix: ``hdr_`` and ``pay_`` on the west edge, ``cmd_``, ``dma_`` and ``evt_`` on the east, ``apb_`` and ``scan_`` on the north.

Signals route on M1 to M7. Power uses M8 and M9 only, with straps on M9 over the whole core and on M8 over the macros, and via stacks down to the M1 and M2 rails and to the macros' M4 supply pins. The stacks use the 114 nm cut pitch of the M8 to M9 arrays, which puts 82 nm between V6 cuts against the 45 nm of sign-off's deck and 74 nm between V8 cuts against 57 nm. The default pitch gave 10,744 V6 markers in route-08, and an 80 nm pitch cleared them but gave 10,746 V8 markers in route-10. A row holds at most three cuts, which keeps the stacks' pads on M3 near 250 nm and those on M7 at 260 nm. With four cuts the M3 pads were 370 nm, and the router of route-11 stalled at 50 violations against them. The block's supply pins are its M9 straps. M8 is used only over the macros, because full-width M8 straps would run parallel to the rails and cut off the rails beneath them.
