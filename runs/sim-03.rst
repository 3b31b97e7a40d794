sim-03: the sequence number wrap and a full delivery queue
==========================================================

Two mutants survived run sim-02 without a written reason that held: number 0 of the draw over all logic (bit 7 of the event unit's in-flight count stuck at 1), which shows only after the 16-bit sequence number wraps, and number 19 (bit 8 of the aligner's queue entry 2 byte count inverted), which needs four deliveries waiting ahead of the aligner. Both now have tests written from the interface specification.

- ``test=wrap`` sends zero-length punts at the full header rate until the sequence number has wrapped, with messages landed at numbers 0, 7 and 65,528 and found when the count is 8 short of, or equal to, their own number. Every ``UNEXPECTED_FOUND`` must leave once its message's last write has transferred, and the model checks each event's number after the wrap. The final register reads see ``HEADER_COUNT`` and ``PUNT_COUNT`` past 65,535 and ``RING_WPTR`` wrapped. The run takes 394,873 cycles and 65,543 headers, 0.6% above the floor that the six-cycle header spacing sets. The bench's list in ``design.json`` is full at twelve runs, so the run is an extra bench in ``signoff/kofu_tme.toml``, which sign-off repeats for the mutants but which does not count at a release.
- ``test=stalls`` gains a full queue. A 544-byte message ends two cycles before a slot, four short headers follow in the next four slots, and ``dma_ready`` is low in the sixth, first and fourth cycle of each slot and then held low. It runs once with receives and once with punts. The test fails as a scenario error if any header misses its planned slot. The queue depth itself is not visible at the ports, so the test reaches the state only while the east output stage keeps its present depth.

Results
-------

``signoff run signoff/kofu_tme.toml --only bench,mutants`` on the working checkout:

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - bench runs passed
     - 16 of 16
     - 16 of 16 (``cycles_per_header`` 6.000, ``latency_cycles`` 14)
   * - mutants caught, draw over all logic
     - 27 of 30
     - 29 of 30 (93.3% by the design's own bench alone)
   * - mutants caught, draw over control logic
     - 18 of 20
     - 18 of 20 (90.0%)
   * - mutants check, wall time
     - 932 s
     - 1,054 s

Mutant 0 is caught by ``test=wrap`` (the watchdog sees the event held back) and mutant 19 by ``test=stalls`` with seed 4 (a DMA write mismatch). Hand-made copies of the two mutants in a scratch Verilator build failed their tests, and a copy of the new case with the long message at 576 bytes failed the slot check, so the check fails on a bad input. A probe in a scratch build showed four deliveries waiting in the aligner's queue in both new cases.

Still open
----------

Mutants 24, 97 and 106 (the wait flag of an event twice, and the APB request data register) survive with the reasons of run sim-02, which are arguments from the RTL, not proofs. Coverage and the gate-level simulation were not run with the new tests.
