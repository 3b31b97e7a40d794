Design review
=============

The plan was reviewed against the requirements before design work, and again after a second reading of the plan that worked cases through the header pipeline. Each row gives the failing case, its severity, the fix that the specification now carries, and the bench run or flow run that covers it. Bench runs are named by their plusargs in ``design.json``. Rows F1 to F5 come from a review of one later change, the descriptor banks turned with their read data pins to the band, against the requirements and the changed specification. Rows G1 to G8 come from a review of a second change, the command share while headers wait, the holds taken from stalls, the carried post's pool condition, ``FREE_BLOCKS``, the depth refusal's punt and the register bridge in a core reset, against the requirements and the changed specification. Rows G9 to G13 come from a review of a third change, the receive that skips its search when it cannot match the header of its own slot, against the requirements and the changed specification and interface. Rows G14 to G16 come from a review of a fourth change, the carried post that keeps its key write and holds the previous slot's unexpected key for a later write cycle, against the same documents. It found no case in which a held key is lost, read before it is written or written into a reused block. Rows G17 to G21 come from a review of a fifth change, up to four held unexpected keys with a stall of every command that needs a frame while one is held, and a punt that keeps the ring of its decision, against the same documents. It too found no case in which a held key is lost, read before it is written or written into a reused block, or in which a stalled command waits for ever or is overtaken. Rows G22 to G26 come from a review of a sixth change, the unexpected append that skips the position of the carried post, which replaces the held keys, the post stall and the command stall, against the same documents and the RTL. It found no case in which two keys meet in one bank, a block is taken from an empty pool or a skipped position is read as live. The review saw the skip decided and committed in phase 4. The commit in phase 5 is its proposed fix for G22, and it was not reviewed again once made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With ``dma_ready`` low for one cycle, a registered ready still reads 1, so the output stage loads the next beat and the unaccepted one is lost, and on release a beat is taken twice. ``evt_`` and the west ``pay_ready`` behave alike.
     - high
     - A two-entry skid buffer behind each east output register, loaded by the handshake at the pin, with the freeze taken from its occupancy. A spare payload beat at the west capture.
     - ``test=stalls``
   * - DR2
     - Receives posted at the header rate, each taking a frame at one frame in eight, give 6.86 cycles a header.
     - high
     - A post that needs no search is carried as an append in the write cycles of the current frame.
     - ``test=workload`` (``cycles_per_header``), ``test=posts``
   * - DR3
     - With 13 receives in four priority blocks, the 14th entry searched is the first overflow entry, yet four block reads end at the priority tail.
     - high
     - Five block reads, positions counted in slots, latency 14 cycles.
     - ``test=window``
   * - DR4
     - A punt decided in cycle 7 of frame n is not seen by frame n+1, and a one-bit flag cleared by firmware cannot tell which punts firmware has seen.
     - high
     - A 16-bit punt count and a punted flag per context, read in the context step with the previous frame's punt applied. A hand-back takes effect only with the current count.
     - ``test=punts``, ``make model``
   * - DR5
     - A port accepts a transfer in the cycle reset asserts, and gated control registers miss a synchronous reset.
     - high
     - Ready outputs forced low asynchronously by their domain's reset, and every clock-gate enable forced on during reset.
     - ``test=resets``
   * - DR6
     - A reset of one side of a toggle handshake replays a register access.
     - high
     - A four-phase level handshake in which a reset only lowers a request, and each side sees the other's reset through a synchronizer.
     - ``test=resets``
   * - DR7
     - A 192-byte message at host offset 8 needs seven output beats, but the next header is due before the offset is known.
     - medium
     - Spacing set at capture from the length field, the larger of 6 and ``ceil((length + 31) / 32)``, and ring writes at 32-byte boundaries.
     - ``test=lengths``
   * - DR8
     - An overflow hit that empties a middle block while the unexpected tail is full needs four link accesses against two write cycles, and a stale walk can enter the free list.
     - medium
     - Blocks are released only from the head of their list, so no predecessor link is rewritten. Tails in flops end every walk, a free-block cache and a watermark serve allocation, and a freed block is not reused while a walk that may read it runs.
     - ``test=blocks``, ``make model``
   * - DR9
     - An event can report data that has not landed.
     - medium
     - An event that reports a message's data waits for that message's last DMA write.
     - ``test=events``
   * - DR10
     - The middle band would hold 74 to 82% density.
     - medium
     - The context table moves to a west strip of about 25 um and the band grows to about 70 um.
     - density map of the placed run
   * - DR11
     - The outline is too small for 53% as sign-off measures it.
     - medium
     - The outline is derived over the core from the scan-swapped cells, taps and macros at 53%.
     - floorplan check in CI
   * - DR12
     - The clock pin sat over a macro, and 86 um of unbuffered M7 gives 52 ps of slew.
     - medium
     - ``clk`` and ``rst_n`` on the north edge over the gap between the clusters, with the root buffer beside the pin.
     - ``scripts/check_clock.tcl`` after global routing (run route-01): the pin drives the root ``BUFx12`` beside it at 14 ps of slew, and the worst clock slew at SS is 50.5 ps, at a macro's tap buffer and not on the root net
   * - R2.1
     - Chain A, B, C, D with B and C each holding one live entry. Consecutive headers consume both, each queueing a predecessor link from a stale view, and C ends up in the chain and on the free list.
     - high
     - Fixed by DR8's fix. No predecessor link is written, and B and C stay linked until they reach the head.
     - ``test=blocks``, ``make model``
   * - R2.2
     - After firmware resolves a punted header, a consumed receive stays valid in hardware, and a receive posted before hand-back can be matched ahead of a punted header.
     - high
     - Posts to a punted context are refused so the host gives them to firmware, and ``HAND_BACK`` can empty any of the context's lists.
     - ``test=punts``
   * - R2.3
     - A message larger than the space left in its buffer is written past the buffer's end, and the unsigned space check then keeps the entry linked.
     - high
     - Writes are clipped at the buffer end, the event reports truncation, and an overflow entry is released when its space left is zero or below its minimum free.
     - ``test=lengths``
   * - R2.4
     - An 8-bit punt count wraps after 256 punts and returns the context to hardware with punts unresolved.
     - high
     - The punted flag is cleared only by a hand-back with the current count, so a wrapped count alone never clears it. The count is 16 bits, and the specification bounds how late a hand-back may be.
     - ``test=punts``
   * - R2.5
     - A header that misses both lists, or an append with no free block, has no outcome, and waiting for a block can deadlock.
     - medium
     - Such a header is punted with the lists unchanged, and such a post is refused with an event.
     - ``test=blocks``
   * - R2.6
     - A head block emptied by frame n uses one of frame n+1's five reads, so a match at position 16 is punted.
     - medium
     - A hit in block k is final when block k is compared, so an emptied head block is released by cycle 5 and frame n+1's context step in cycle 8 starts past it.
     - ``test=punts``
   * - M1
     - Two punts in a row overwrite ring lines that firmware has not read, because the ring has no flow control.
     - high
     - ``RING_RPTR`` written by firmware, a reservation at acceptance for every header, and ``hdr_ready`` low while fewer than 2,049 lines remain free.
     - ``make model`` (``messages-1``), ``test=order``
   * - M2
     - A receive whose unexpected search misses while the list continues past five blocks is posted behind a matching unexpected message.
     - high
     - Such a receive is refused with reason 7 and matched in software.
     - ``make model`` (``messages-5``), ``test=blocks``
   * - M3
     - An overflow head emptied by the minimum-free rule in cycle 11 is released after the next header's context step, which then wastes a read on it, and one emptied in the fifth read cannot be unlinked at all because its link was not read.
     - high
     - A minimum-free release leaves its block for the next search, and only a search's first four reads release blocks.
     - ``make model`` (``pipeline-1``), ``test=window``
   * - M4
     - A post carried in a header's frame is written before that header punts its context.
     - medium
     - The carried append is undone and refused when its frame's header of the same context punts.
     - ``make model`` (``pipeline-5``), ``test=punts``
   * - M5
     - The free list in the link macro needs a read cycle for each pop, and the macro has none to spare at the full header rate.
     - medium
     - The free list moved to a 256-bit map in flops. This departs from the requirement that the link macro hold the free list, and it stays open in ``signoff/pending``.
     - ``test=blocks``
   * - F1
     - The descriptor banks turned with their read data pins to the band (run place-09) bring the host address bits nearest, 69 to 84 um closer, while the offset, length and minimum-free fields that the adds and compares also need come only 11 to 47 um closer.
     - medium
     - No change to the word layout. Build d of run place-09 left the update within 2.5 ps of its limit at global route, and a wrapper that reorders the bits stays in reserve if the routed runs need it.
     - run place-09, the routed runs after it
   * - F2
     - The specification said that the update starts from the registered descriptor word. Read as a register after the bank, that would leave the read path about 550 ps of slack, and neither the banks' early clock nor their turn would help.
     - medium
     - The specification states that the update starts from the read data as the bank's output register holds it, with no register before the adds.
     - the specification's header pipeline section
   * - F3
     - The descriptor address, enable and write data pins move 68 to 83 um farther from the band while the banks are clocked early, which a budget at 2.5 ps/um puts at -16 to +28 ps of margin before routing.
     - medium
     - None needed on the measured figures. On build d's global routes the worst input keeps 111.7 ps of setup slack at SS (write data of ``u_desc_bank2``).
     - run place-09, sign-off's setup check
   * - F4
     - The banks' clock pins lie at the closed ends of the channels, and ``scripts/check_clock.tcl`` reports the banks' lead without a bound, so a lost lead would pass the check while the update depends on it.
     - medium
     - On build d's global routes the clock pins see 27 to 31 ps of slew and the lead is 52.5 to 59.1 ps at SS, and the trunks stay on M6 and M7. ``scripts/check_clock.tcl`` now fails a lead outside 45 to 85 ps at SS or 25 to 50 ps at FF, and the case ``tests/cases/layout/bank_lead_lost.tcl`` (a bank moved onto a register's leaf net) makes it fail.
     - run place-09, ``scripts/check_clock.tcl``
   * - F5
     - The specification's strips (25 and 30 um) with two 48.44 um clusters and the 15 um gap come to 166.88 um, more than the 159.73 um core.
     - low
     - The specification gives the strips' measured widths, 21.8 and 26.1 um, which share the remaining width in the ratio 25 to 30.
     - ``make floorplan`` (``floorplan.log``)
   * - G1
     - The APB side sees the core in reset for up to three ``apb_pclk`` cycles after the core runs again. Read as raising a request, an access in that window would be performed by the core (a ``HEADER_COUNT`` read clearing the count) while it ends with ``apb_pslverr``.
     - high
     - None needed in the design, which raises no request while it sees the core in reset and loads the request fields only for a request. The specification now says so, and gives the window.
     - ``test=apb_reset`` (accesses in reset with ``clk`` stopped); the window after the core runs again has no bench case of its own
   * - G2
     - A carried post that fills the position of the previous frame's unexpected append takes a command's three slots and the 21-slot wait, and with headers that land in every frame it can meet the append again after each wait, so such posts go at one in 24 slots.
     - medium
     - Stated in both documents, with the headers' share (21 slots in 24) kept. The design is unchanged.
     - the specification's Commands section
   * - G3
     - The carried post's pool condition did not say when the post is classified, so a reading in cycle 0 or 1 would carry a post that takes the block that its header's append needs.
     - medium
     - The specification gives the classification in phase 4 of the post's slot, after the previous post's block (phase 1) and with the previous append's block subtracted, and defines when a header cannot append.
     - ``test=header_rate``
   * - G4
     - Counting only slots that took a header, a command behind back-to-back 65,535-byte messages waited for 21 acceptances, about 41,000 cycles, and a header held by the ring guard held every command.
     - medium
     - Every slot counts towards the 21, so a command waits at most 21 slots after a command that did not stall, and streaming headers keep seven slots in eight or more (``test=fairness``: 6.857 cycles a header).
     - ``test=long_messages``, ``test=fairness``
   * - G5
     - After a depth refusal firmware must flush the unexpected list and match its messages in software, and no event gives a flushed message's landing address.
     - medium
     - The interface states how firmware finds it: the context's ``UNEXPECTED_LANDED`` events in order and the overflow buffers posted to it. No event is added.
     - the interface's Punts and hand-back section
   * - G6
     - A searching ``POST_RECEIVE`` that needs a block with the pool empty, whose own search releases a head block, had three possible outcomes.
     - medium
     - Its releases return to the pool before its pool check (cycle 7 against cycle 10 of its frame) and stay released when it is refused. Stated in the interface.
     - the interface's Matching section; no bench case of its own
   * - G7
     - With ``rst_n`` released while ``clk`` stays stopped, the outcome of an APB access was not given.
     - medium
     - The APB side sees the core's synchronized reset, which does not rise until ``clk`` runs, so every such access ends with ``apb_pslverr``. Stated in the specification.
     - ``test=apb_reset`` covers ``rst_n`` low only
   * - G8
     - Whether ``PUNT_COUNT`` counts a depth refusal was not stated, and a header in the first 16 positions was said to be always matched in hardware.
     - low
     - ``PUNT_COUNT`` counts ``PUNT`` events only, and a punted context's headers are the stated exception.
     - ``test=depth_refusal`` (the punted state after the refusal, and its closing check that the ``PUNT_COUNT`` reads add up to the model's punts)
   * - G9
     - A header of context C consumes the last live entry of C's full priority tail block, which its walk then releases, while a carried ``POST_RECEIVE`` of C with another key extends that tail into a new block in the same frame. No rule said which update wins, so the documents allowed a lost receive or a freed block left in a chain. The same holds for a carried ``POST_OVERFLOW`` and an overflow block emptied by the minimum-free rule, a case older than the change.
     - high
     - None needed in the design. The specification states the outcome: the post's new block becomes the list's head as well as its tail.
     - ``test=carried_beside_header`` (24 priority and 12 overflow cases, the emptied block first, second or third in its list)
   * - G10
     - A carried post of C takes a new block in cycle 7, while the header of its frame, also of C, is punted only in cycle 9. The documents gave the post's refusal and the ``FREE_BLOCKS`` count, but not that C's tail, fill and the exact pool are restored.
     - high
     - None needed in the design. The specification states that the refused post is taken back whole, its block returned and its context's tail and fill unchanged.
     - ``test=carried_beside_header`` (8 cases, later positions and ``FREE_BLOCKS`` checked), ``test=free_blocks``
   * - G11
     - A receive that matches the landing header of its own slot searches two slots later, and its context step falls in the cycle of that header's unexpected append, which the forwarding rules did not name.
     - medium
     - None needed in the design. The specification gives the append's table write in cycle 13 of the header's frame and its key and valid bit in cycle 14, against the search's context step in cycle 14 and walk from cycle 15, as in the pipeline model.
     - ``test=post_beside_header``, Murphi ``pipeline-0`` and ``pipeline-3``
   * - G12
     - The two documents disagreed on the skip rule's terms: when a header counts as one that can land, whether the previous slot's header is compared, the pool condition, what an empty list is, and which header "the previous frame's" is.
     - low
     - The interface and the specification now use the same terms: a list is empty when it holds no block, a header can land when its context has an overflow list at its context step, only the header of the receive's own slot is compared, and the pool condition counts the earlier slots' posts and appends.
     - the interface's Commands section; ``test=post_beside_header`` and ``test=header_rate`` measure the two sides
   * - G13
     - The claim that posts at the header rate cost no header frames when the headers' context has an overflow buffer is false for receives that match the header of their own slot, such as masked receives reposted at the header rate.
     - low
     - The specification limits the claim to posts that do not match the header of their own slot.
     - none, a statement of the limit
   * - G14
     - A carried ``POST_OVERFLOW`` whose header is punted is refused in cycle 9, after it has written its key in cycle 8 and forwarded its append to the next header's context step. The interface did not say whether such a post still holds a key or lets the next header count as one that can append, so the next post's frame was open.
     - low
     - None needed in the design. The interface and the specification state that a carried post counts for the bank and pool tests in its slot's write cycle whatever its outcome.
     - Murphi ``pipeline-0`` (a refused post may hold a key)
   * - G15
     - The interface said that a key stays held while each following post fills its position, which could be read across a slot without a post, where the key is in fact written.
     - low
     - The interface now says the post carried in each following slot.
     - ``test=post_beside_landing``
   * - G16
     - The specification named the previous frame where the interface named the previous slot's header, and its claim that a search starts three slots after the post that holds a key rested on the empty slot ahead of a command frame never being the slot that accepts it, which no document said.
     - low
     - The specification uses the previous slot and states that the empty slot ahead of a command frame is always the slot after the command's own.
     - Murphi ``pipeline-8`` (a search in the slot after a carried post reads a held key)
   * - G17
     - Headers of four contexts landing in turn beside posts into four lists whose tails are at one position hold one more key in each of four write cycles, so the fifth post is stalled and a slot is lost, against the claim of one header every six cycles with one carried post per header. The specification also said that no number of entries could serve such traffic, where k lists in step need k + 1.
     - medium
     - No key is held. When the carried post and the previous slot's unexpected append fall on one position, the append moves one position on and the skipped position stays empty, so no post waits for any number of contexts. A skipped position costs one position of the pool and of the unexpected list's search depth.
     - ``test=post_beside_many_posting`` (three to eight landing contexts beside as many posted lists) and ``test=post_beside_two_posting``
   * - G18
     - The interface wrote held appends only in slots whose carried post fills another position. A hand-back behind a held key then carries no post, so by that text the key is never written and the engine stops. It also left open after which write the count of four is taken and what a post that finds four held does.
     - medium
     - None in the design, which writes a held key in every slot without a post. The interface now says every slot whose carried post, if it has one, fills another position, takes the count after the write of the post's own slot, and states that such a post is stalled and carried later.
     - Murphi ``pipeline-0`` (a key written in a write cycle without a post)
   * - G19
     - A ``RING_SIZE`` write that reaches the core between a header's reservation and its select puts the punt into the new ring, and a smaller ring then overwrites unread lines, against the rule that the engine never overwrites a line between the two pointers. A larger ring lets the guard admit pointers that wrap onto unread lines.
     - medium
     - None in the design. The interface now states that firmware changes the ring only with no traffic in flight and every line read, because the guard and the punts already reserved use the ring of their own time.
     - none, a firmware rule
   * - G20
     - After a core reset every header is punted to host address 0 until firmware sets the ring, and a base moved by two writes can send a punt between them to an address in neither ring.
     - medium
     - None in this change. The reset outcome was already stated, and the interface now asks firmware to write ``RING_BASE_LO`` and ``RING_BASE_HI`` in one pause without traffic.
     - none, stated outcomes; neither case is run
   * - G21
     - A ``PUNT`` event gives the ring line but not the ring, and the interface said that ``RING_WPTR`` advances after the beats are written, where the specification advances it at select.
     - low
     - The interface now says that ``RING_WPTR`` advances when the punt is decided. With the ring changed only without traffic, the line names one ring.
     - ``test=wrap``
   * - G22
     - The skip depends on the whole classification of the post (context lookup, search test and pool test), and it fed the commit in the same cycle: the slot valid decode over 1,024 bits, the pool's 256 enables, both block counts and the context table's write port, which had all come from registers.
     - medium
     - The skip is registered in phase 4, and the unexpected append commits in phase 5, a cycle in which nothing else writes the context table or clears a valid bit. The pick still serves both allocations, two or more cycles apart.
     - placement of the new RTL (run sim-10)
   * - G23
     - The testbench's reference model filled the next position on every append, so a skip from the fourth position made ``FREE_BLOCKS`` read one block lower than the model, and four more landings then made the design refuse a receive for depth where the model appended it.
     - medium
     - The reference model follows the skip rule of the interface.
     - ``test=free_blocks``, ``test=depth_refusal`` and ``test=post_beside_many_posting``
   * - G24
     - The specification gave cycle 13 for the unexpected append's table write and cycle 14 for its valid bit, where the design writes both in the append's commit cycle, the link word and the descriptor in cycle 13 and the key in cycle 14.
     - low
     - The specification gives the cycles of the design.
     - none, a statement
   * - G25
     - The interface called a block's unfilled positions unused, and then called a skipped position unused too, although the first keeps a tail block in its list and the second lets a block be released.
     - low
     - The interface says unfilled for the first and skipped for the second.
     - none, a statement
   * - G26
     - The interface's pool rule still pointed at the tests of held appends, ``FREE_BLOCKS`` did not say that the block of a skip from the fourth position stays taken when the post that caused it is refused, and the documents did not give the capacity that skips can cost.
     - low
     - The interface refers to the position test, states the ``FREE_BLOCKS`` case, and gives the worst case of ten messages in the five searched blocks.
     - none, a statement
