place-03: descriptor update shortened in the RTL
================================================

The worst family of place-02 ran from the descriptor banks' read data through the four-slot multiplexer, the 64-bit offset add and the minimum-free compare into ``u_descriptor`` (-504 to -349 ps, 33 to 39 levels). The add became a 24-bit low add whose carry flips the upper 40 address bits through masks built from the host address alone. Written as a choice between the upper bits and the upper bits plus one, synthesis had turned it back into a 40-bit carry chain. The over-length and release compares each take the top carry bits of one sum with the inverted buffer length, in place of an add followed by a compare.

A Yosys equivalence check (``equiv_make``, ``equiv_simple -seq 1``) proved all 1,987 compare points of the new unit equal to the old one, and a deliberately broken copy failed it. The bench, coverage and mutant checks still pass (26 of 30 and 16 of 20).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair (ps)
     - WNS after placement (ps)
     - TNS (ns)
   * - place-02
     - -898.5
     - -503.7
     - -63.9
   * - place-03
     - -498.1
     - -208.4
     - -31.4

place-03 was built with the same flow in a separate build folder, six threads. The worst paths now start at the read-slot select of the same multiplexer (``u_descriptor.read_slot[0]``) and end at ``writeback_word`` and ``delivery_bytes`` (-208 to -204 ps). Computing the sums for each bank ahead of the multiplexer is the next step. Two trials did not help and were dropped: a rewrite of the three APB counters placed worse (-243.7 ps), because the time goes into the decode and wire ahead of the count and not into the increment, and split adders for the ring address and the aligner's line address gave no gain in an unplaced estimate. The 32-bit counters, the ring address add and the line address increment are still among the failing families.
