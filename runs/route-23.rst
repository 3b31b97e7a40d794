route-23: stopped at the global route on the starting utilization
=================================================================

Run route-23 was ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12`` in a clean clone of commit 0a7aab2, with four held-key entries, the punt's sampled ring base and the RC counters' clear after the increment. Synthesis gave 52,096 cells. Placement ended at -0.0 ps at SS and the clock stage at -87.5 ps, and the global route's repair had reached -28.6 ps when the run was stopped.

It was stopped because CI on commit 6c150cf, which has the same held-key entries, failed the floorplan check:

.. code-block:: text

   FAIL utilization 54.01% at floorplan, target 53%
   die 164.05 x 245.16 um, aspect 1.494, utilization 54.01% (floorplan)

The outline is fixed, so every cell added after the freeze raises the starting utilization, and the check allows 0.5 points. Route-19's netlist had 14,555 flops and 18,921 um2 after synthesis. The held-key entries, the sampled ring base, the ring fields in the aligner's queue and its registered mask had brought that to 14,956 flops and 19,215 um2.

Commit af2aac4 holds one key, with a post withheld only from the write cycle that would need a second, computes the punt's ring address in its select cycle from the live registers, and decodes the aligner's mask from the ring size. Its synthesis gave 50,357 cells, 14,661 flops and 18,985 um2, and ``make check-floorplan`` on it reads 53.34%. Run route-24 is the full run of that commit.
