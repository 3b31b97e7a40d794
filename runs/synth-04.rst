synth-04: delay mapping in ABC
==============================

Route-08's worst paths at SS include carries that ABC mapped as long chains: the APB counter's increment as 20 ``OR`` gates, and the landing-address carry of the descriptor update as a row of ``AO31`` and ``AND5`` gates (runs/route-08.rst). The synthesis script asks ABC for a delay target (``abc -D 950``), so these trials checked whether the target binds, and what a mapping for delay costs and gains. All ran in scratch builds with four threads. The trials of the whole block used the RTL changes of run place-08, which did not reach the main branch, and route-10 (commit 635c293) is the reference.

Findings
--------

- The target does not bind. ABC's script for a Liberty library ends in ``&nf``, which maps by unit delay (its own report: ``delay = 24.00  lev = 24`` for the descriptor alone). Netlists synthesized with ``-D`` 950, 700 and 400 were identical, byte for byte.
- ``map -D`` binds. With ``map -D 600`` in place of ``&nf`` (the same script otherwise), the descriptor alone grew from 299.6 to 309.9 um2, and its ``stime`` delay fell from 2,042 to 1,817 ps. The whole block grew from 18,929 to 19,210 um2 and from 50,619 to 56,063 cells. Targets of 700 and 800 gave 19,211 and 19,173 um2, so the growth is the mapper's, not the target's.
- ``map -D 600`` on the input cones of six units' registers and of every clock gate only, with ``&nf`` for the rest, gave 19,220 um2, and on the cones of the descriptor unit's registers only, 19,129 um2. Two ABC runs over one netlist map the rest differently too, so even the small selection costs about 200 um2.

.. list-table:: Full flow to global route (setup at SS)
   :header-rows: 1

   * - Build
     - Cell area (um2)
     - Utilization at floorplan
     - Placement WNS / TNS
     - Global route after hold, WNS / TNS
   * - route-10 (commit 635c293, ``&nf``)
     - 18,921
     - 53.12%
     - -53.4 ps / -24.8 ns
     - -117.8 ps / -113.0 ns
   * - ``map -D 600``
     - 19,210
     - 53.87% (check fails)
     - -9.1 ps / -0.03 ns
     - -119.2 ps / -93.2 ns

The delay mapping took placement from -53.4 to -9.1 ps and nearly all of its TNS, but the gain did not survive the clock tree. On its global routes the worst endpoints were clock gate enables (scratch timing read of ``grt.odb`` at SS, grouped by register):

.. code-block:: text

   -119.2    69 u_descriptor.release_match_copy[*]/QN -> ICG_copy_2/ENA
   -119.0   122 u_descriptor.release_match_copy[*]/QN -> ICG_copy_1/ENA
   -116.3   192 u_descriptor.release_match_copy[*]/QN -> ICG/ENA
   -114.4     3 u_scheduler.select_phase/QN -> ICG/ENA
   -111.2    16 u_descriptor.read_slot[*]/QN -> u_descriptor.delivery_bytes[*]/D
   -107.3    42 u_descriptor.read_slot[*]/QN -> u_descriptor.delivery_address[*]/D
   -106.3   468 u_scheduler.select_phase/QN -> u_context_table.punt_count[*]/D
    -91.2     3 dma_ready -> ICG_copy_1/ENA

Placement times the clocks as ideal, so a gate's enable is checked against the flops' edge there. After the tree the gate's clock arrives one gate earlier than its flops' clock, and the gate wants its enable 84 ps ahead of it at SS. The enables of the list heads and tails come from the matcher's unlink decision late in the cycle, and they bound the block at global route whatever the mapper.

The delay mapping also breaks the floorplan check, because the outline was fixed at RTL freeze at 53% and its tolerance of half a point leaves about 146 um2 over route-10's cells. The flow keeps ``&nf``. The clock gate enables are the next cause (run place-08).
