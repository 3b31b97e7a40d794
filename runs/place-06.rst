place-06: parallel-prefix adds in the descriptor update
========================================================

The rerun showed the select reaching the read multiplexer output after about 590 ps and a Brent-Kung carry of about twelve levels behind it into the landing address. ABC does not see the macros' clock-to-output time, so it took no care with adders behind them, and the delay target does not move its mapping (place-05). We wrote the offset add and the landing address add as 26-bit Kogge-Stone prefix adds, and the over-length and release compares as carry-save layers into the same prefix add, so that each compare needs one carry. In a synthesis of the unit alone the longest path fell from 29 to 23 levels.

place-06 was built on the RTL of place-05, so it still holds the counter, ring address and step port changes.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair (ps)
     - WNS after placement (ps)
     - TNS (ns)
   * - place-03 rerun
     - -471.9
     - -155.5
     - -13.5
   * - place-05
     - -422.4
     - -187.3
     - -165.6
   * - place-06
     - -265.2
     - -36.9
     - -1.0

This meets the target of -55 ps. The worst paths now start at the merged slot flop (``u_descriptor.release_slot[1]``) and end at ``delivery_bytes`` (-36.9 to -33.1 ps), through the clip of the overflow bytes. The branch keeps the RTL of place-06, including the changes of place-05, because that is the state that was measured. Whether the place-05 changes help or hurt on top of the prefix adds was not measured.

The unit check proved the new descriptor equal to that of place-03 (2,104 points), and the damaged copy of ``tests/cases/equiv_descriptor_truncated.sed`` failed it. The bench, coverage and mutant checks passed (26 of 30 and 16 of 20).
