place-04: descriptor update for each bank
=========================================

We first reran the flow of place-03 unchanged in the RTL build folder with four threads, to have a reference and the turnaround. It took 21 minutes from synthesis to the end of placement and gave WNS -155.5 ps and TNS -13.5 ns, not the -208 ps of place-03, so that figure moves with the thread count and the build. The worst paths again started at ``u_descriptor.read_slot`` and ended at ``delivery_address``, ``delivery_bytes``, ``release_valid`` and ``writeback_word`` (-155 to -103 ps).

In place-04 every descriptor bank and the forwarded word got their own offset add, clip, minimum-free compare and landing address, and the read select picked the finished results through a one-hot AND-OR. The select family went away, but the five copies of the update placed far worse. The worst paths now start at the bank outputs (``u_desc_bank0.u_ram`` and ``u_desc_bank1.u_ram``), and the landing address add came out of ABC as a 20-stage carry chain followed by the mask chain. The neighbouring families got worse too, probably because the extra logic crowds the descriptor cluster. The change was reverted.

A one-hot select register was tried first and dropped before the run, because its hold between loads cannot be proven equal to ``read_slot`` by ``equiv_simple`` or ``equiv_induct``. The select is decoded from ``read_slot`` and ``use_forward`` instead.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair (ps)
     - WNS after placement (ps)
     - TNS (ns)
     - Worst family
   * - place-03 rerun
     - -471.9
     - -155.5
     - -13.5
     - ``read_slot`` to ``delivery_address``
   * - place-04
     - -726.9
     - -367.2
     - -60.1
     - ``u_desc_bank0.u_ram`` to ``delivery_address``

The unit check (``scripts/equiv_unit.sh``) proved the per-bank descriptor equal to the old one (1,928 compare points), and the damaged copy of ``tests/cases/equiv_descriptor_truncated.sed`` failed it. The bench and coverage passed, but the mutant draw moved with the edited lines and fell to 25 of 30 (at least 85% needed). The new survivor was ``u_scheduler.phase[1]`` stuck at 0 in the phase 1 clear of ``release_event_valid``, which no bench can catch, because that flag is written again in every phase 5 before it is read.
