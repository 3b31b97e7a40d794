place-09: the descriptor read and the slot release at global route
==================================================================

Route-10's setup misses at SS came from two registers, each with a long fanout ahead of deep logic (timing read of route-10's routed database with its extraction):

.. code-block:: text

   -117.3    38 u_descriptor.read_slot[*]/QN -> u_descriptor.delivery_address[*]/D
    -98.6   397 u_descriptor.release_slot[*]/QN -> ICG/ENA
    -91.6    16 u_descriptor.read_slot[*]/QN -> u_descriptor.delivery_bytes[*]/D
    -88.4    24 u_descriptor.read_slot[*]/QN -> u_descriptor.writeback_word[*]/D
    -73.7  1015 u_descriptor.release_slot[*]/QN -> u_slot_valid.valid[*]/D
    -47.7   510 u_descriptor.release_slot[*]/QN -> u_context_table.punt_count[*]/D

On the worst path the two bits of ``read_slot`` reached the 512 select inputs of the read multiplexer through 250 ps of buffers (399 to 650 ps), the selected word took 118 ps of repeaters to the adds, and the landing carry then passed an ``AO31`` ripple and nine more gates, because ABC folded the carry into the AND chain of the upper-bit masks. The macro's own path to the same register missed by 7.7 ps in route-08: its read data pins lie at the far ends of the descriptor cluster, about 100 um from the update logic. On the release paths the 8-bit compares of ``release_slot`` with the five block numbers took 400 ps before the hit select, the unlink cascade and the gate enables of the list heads and tails.

Changes
-------

- The read select is one-hot, a register for each bank, so each drives only the 128 gates beside its own bank's word. In build d the forward select is folded in as a fifth register.
- The matcher registers the release compares. Each cycle it compares the values that the release slot and the five block numbers take at the next edge, and the select starts from a registered mask ANDed with ``release_valid``.
- The landing carry and the ring carry, and their upper-bit masks, are kept nets (``(* keep *)``), so that ABC maps the carry and the masks apart. Build b tried a module of its own for the landing flip with ``keep_hierarchy`` instead. ``read_slang`` flattens the design as it reads it, so the attribute matched no module (``Warning: Selection "tme_carry_flip" did not match any module``) and build b differs from build a only in how ABC mapped it.
- The descriptor banks are turned with their read data pins to the band (builds c and d). Their address, enable and clock pins move to the far ends.

Each build ran ``make grt`` (build c ``make place``) in a scratch clone with four threads. Build d is the content of commits c6e81ca and 7ad4ecc, apart from two comments.

.. list-table:: Setup at SS
   :header-rows: 1

   * - Build
     - Cell area, utilization at floorplan
     - Placement WNS / TNS
     - Global route after setup repair
     - Global route after hold, WNS / TNS
   * - route-10 (reference)
     - 18,921 um2, 53.12%
     - -53.4 ps / -24.8 ns
     - -104.6 ps
     - -117.8 ps / -113.0 ns
   * - a: one-hot read select, registered release masks
     - 18,923 um2, 53.1%
     - -111.3 ps / -16.4 ns
     - -72.6 ps
     - -184.5 ps / -34.9 ns
   * - b: a with the flip module (not kept)
     - 18,913 um2, 53.1%
     - -131.2 ps / -6.7 ns
     - -130.1 ps
     - -163.3 ps / -46.0 ns
   * - c: b with the banks turned
     - 18,913 um2, 53.1%
     - -113.4 ps / -2.9 ns
     - not run
     - not run
   * - d: forward select folded, carries kept, banks turned
     - 18,953 um2, 53.2%
     - +2.3 ps / 0
     - -14.7 ps
     - -38.1 ps / -0.26 ns

Placement times the clocks as ideal, so the descriptor banks' lead of about 55 ps is missing there. In build a the worst start moved from ``read_slot`` to ``use_forward``, whose 128 select inputs then had the same buffer tree, and the crossing from the banks at the far ends stayed (-184.5 ps into ``writeback_word`` after hold). Builds b and c showed the ring address carry folded into its masks as well (``ring_base_low`` to ``ring_address``, -113.4 ps at placement in c, 13 gates after a 16-bit ripple). The turn alone took c's descriptor groups from b's -131.2 to -63.9 ps at placement.

Build d at global route, after hold repair (2,513 delay cells, then 39 behind the electrical repair; no endpoint below 0 ps for hold), grouped by start and end:

.. code-block:: text

   -38.1     6 dma_ready -> ICG/ENA
   -32.5     3 u_apb_regs.access_address[*]/QN -> u_apb_regs.header_count[*]/D
   -14.7     2 u_aligner.line_address[*]/QN -> u_aligner.line_address[*]/D
   -14.5     7 u_walker.compare_block[*]/QN -> u_matcher.block_match[*]/D
   -11.5     2 u_apb_regs.access_address[*]/QN -> u_apb_regs.command_count[*]/D
    -2.5     1 u_descriptor.read_slot[*]/QN -> u_descriptor.delivery_address[*]/D
    -1.7     1 u_ingress.header_length[*]/QN -> u_descriptor.ring_reserved[*]/D

The release groups are gone and the descriptor update is within 2.5 ps. The turned banks' inputs keep at least 111.7 ps of setup slack at SS (write data of ``u_desc_bank2``) and 90.2 ps of hold at SS (FF not read), and their clock pins see 27 to 31 ps of slew. ``scripts/check_clock.tcl`` on the global routes passes: skew 45.0 ps at SS and 33.8 ps at FF, worst clock slew 45.0 ps, trunks on M6 and M7, the four banks 52.5 to 59.1 ps ahead of the mean at SS (cts-02: 62 to 69 ps). Insertion delay at SS is 314.9 to 360.0 ps, over the specification's 300 ps budget as before.

Not run: detailed routing, extraction and sign-off of these builds. Bench runs of the RTL of build d passed 16 of 16 (``signoff run --only design,bench,coverage,mutants``, mutants 29 of 30 and 18 of 20, the survivors 24, 97 and 106 of run sim-02).
