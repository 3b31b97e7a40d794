route-24: stopped in detailed routing on the aligner's wrap
============================================================

Run route-24 was ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12`` in a clean clone of commit af2aac4, the one-key design with the punt's ring address taken at select. Synthesis gave 50,357 cells. It was stopped after the first passes of the detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-23
     - route-24
   * - setup at SS after placement
     - -0.0 ps
     - -18.5 ps, ``u_aligner.ring_size[3]`` to ``u_aligner.line_address[61]``
   * - clock stage, after its repair
     - -26.4 ps, 121 endpoints
     - -68.8 ps, 1,373 endpoints
   * - global route, end of the setup repair (its own table)
     - -24.7 ps, 8 endpoints, worst ``u_aligner.line_address[59]``
     - -85.5 ps, 1,487 endpoints, worst ``u_aligner.line_address[61]``
   * - global route after hold repair
     - not reached
     - -88.5 ps, 1,088 endpoints

To save area, af2aac4 had replaced the aligner's registered ring mask by a decode of the message's ring size, which put the decode in front of the 59-bit subtract that steps the line address back at the ring's end. The wrap path was already the worst in route-23's global route repair. Behind the aligner, the clock stage also left clock-gate enables behind the matcher's select (``u_matcher.block_match`` to gates of the context table) near -99 ps before its repair. Commit 629b4cf registers the mask again, and run route-25 is the full run of that commit.
