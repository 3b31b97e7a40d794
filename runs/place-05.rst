place-05: counters, ring address and step port select
======================================================

place-05 went back to the single descriptor update of place-03 and made three smaller changes, each aimed at one family of the rerun:

- The APB counters form the held and the incremented count ahead of the count event, which then only picks between them.
- The ring address add is a 16-bit low add whose carry flips the upper 43 base bits through masks built from the base, as the landing address already does.
- The phase 3 decode that switches the context table's step port between ``step_context`` and ``select_context`` has its own flop in the scheduler (``select_phase``).

None of them gained. The three families moved by no more than the noise between runs, and the run as a whole was worse, with new wide families from the slot select into ``u_slot_valid.valid`` (1,024 endpoints), ``u_context_table.tail`` and ``u_context_table.punt_count``, which none of the changes touched.

.. list-table::
   :header-rows: 1

   * - Family
     - place-03 rerun (ps)
     - place-05 (ps)
   * - read select to ``delivery_address``
     - -155.5
     - -187.3
   * - slot to ``u_apb_regs.punt_count``
     - -87.5
     - -125.8
   * - phase decode to ``u_walker.read_active``
     - -94.5
     - -91.4
   * - ``ring_base_low`` to ``ring_address``
     - -51.4
     - -56.0
   * - slot to ``u_slot_valid.valid``
     - -10.7
     - -84.6
   * - whole block, WNS and TNS
     - -155.5, -13.5 ns
     - -187.3, -165.6 ns

The path to ``read_active`` spends its time in the context decode and the table read behind the select, not in the phase decode, so the registered decode saves only the few gates ahead of it. The counter result repeats what place-03 found. In the netlist the read slot and the low bits of ``release_slot`` are one merged flop, since both load ``outcome_slot`` in phase 4, so the reports name either register for the same paths.

The unit checks proved the APB unit (494 points) and the descriptor (2,104 points) equal to the RTL of place-03, and a check of the whole block with black boxes for the macros and kit cells proved 39,970 points equal. Damaged copies failed both checks: a punt counter that increments the uncleared count failed the unit check on 32 points, and a ``select_phase`` loaded on phase 2 left 16 points unproven in the check of the whole block. The bench, coverage and mutant checks passed (26 of 30 and 16 of 20).

We also tried lowering ``synth_delay_target_ps`` from 950 to 550 and 400 in synthesis alone. Both netlists are identical to the one at 950, so ABC's mapping under this script does not respond to the target and the setting was left alone.

The changes stay in the branch only because place-06 was built on top of them.
