synth-05: registers kept apart through synthesis
================================================

Run synth-05 looks for the cause of route-15's failed ``rtl`` check and tests a change to ``flow/lib/synth.tcl`` in a scratch build. Each netlist went through the floorplan stage (scan flops swapped in), and sign-off's ``rtl`` check ran alone on that database with a scratch configuration that names it as the layout.

Diagnosis
---------

On route-15's final netlist the check gave:

.. code-block:: text

   fail registers: 2645 of 14504 registers' next states differ from the RTL: u_context_table.fill[0], ...
   fail macros: 28 of 1155 macro inputs differ from the RTL: u_key_bank3.u_ram/wd_in[61], ...
   note: 24 registers of the RTL have no partner: u_descriptor.cookie[14], u_descriptor.cookie[13], ...

The 24 are RTL registers that the generic pass of synthesis merged into another register with the same inputs and enable, such as ``u_descriptor.cookie`` into ``u_descriptor.command_stage_cookie`` (both load ``command_cookie`` in phase 4) and ``u_scheduler.header_taken`` into ``u_ingress.header_valid``. The registers that read them (``first_event[95:80]``, ``next_sequence``, ``ring_permit``, ``reserved_bubble[0]``) had no matched next state, and the differences spread from there. Route-14's netlist lacks the same 24 registers and its check passed, so the matching of merged registers does not hold for every netlist; that was not traced further.

On route-15's floorplan database, before any placement or repair, the check failed in the same way (2,597 registers, 28 macro inputs, the same 24 registers without a partner), so the cause lies in synthesis and not in the later stages.

Fix
---

Every flop of the RTL carries ``keep`` through the generic pass, which stops the merges, and the attribute is removed after it, so that flops that drive nothing are still deleted. The first trial kept the attribute to the end and left three flops without a load (``u_aligner.prior_data[248]`` to ``[255]`` and ``u_command.beat_one[123]``).

.. list-table:: synthesis and the ``rtl`` check on the floorplan database
   :header-rows: 1

   * - Figure
     - route-15
     - keep to the end
     - keep through the generic pass (commit 929cba1)
   * - cells after synthesis
     - 48,556
     - 48,287
     - 48,467
   * - flops
     - 14,434
     - 14,473
     - 14,462
   * - cell area
     - 18,812.6 um2
     - 18,824.5 um2
     - 18,827.4 um2
   * - ``rtl`` check
     - fails, 672 s
     - passes 6 of 6 items by proof, 122 s
     - passes 6 of 6 items by proof, 116 s

Not checked
-----------

The check ran on floorplan databases only. Route-16 is the first full run with the change.
