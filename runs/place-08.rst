place-08: register copies and ungated list registers
====================================================

Route-08's sign-off and global routes named four RTL causes of the setup miss at SS (runs/route-08.rst). These trials changed the RTL and the synthesis for three of them without changing the function, and judged them in scratch builds to global route, four threads each. None reached the main branch, because none was better than route-10 (commit 635c293) once hold was repaired on global routes.

Changes tried
-------------

- The APB counters select the clear after the increment, so the carry starts from the count flops and not from the address decode (``u_apb_regs.access_address`` to ``command_count``, -70.4 ps in route-08's sign-off).
- The slot valid bits decode each slot number in three one-hot fields and take one AND of them a bit, in place of 1,024 ten-bit compares behind the clear select.
- The descriptor unit keeps a copy of ``read_slot[0]`` for the south bank pair and a copy of ``release_slot`` for the matcher, so that no select net crosses the block (route-08: 270 ps of buffers behind ``read_slot[0]``, four behind ``release_slot``). The copies carry the ``keep`` attribute, and the synthesis script puts it on their flops, since Yosys merges equal flops otherwise.
- Clock gates left out of the list tails (run x6) or of the heads, tails, fill counts and live bits (run x5), whose enables come late from the matcher's unlink decision, by taking the enables off those flops before Yosys's ``clockgate`` pass.

The unit equivalence script (``scripts/equiv_unit.sh``) could not prove the copies as it stands, because a copy is a register that the old RTL lacks. A version of it that drops the ``keep`` marks, hides the names of wires called ``*_copy``, and merges equal flops on both sides proved the whole block with the first three changes equal to the RTL of commit 635c293 (40,303 points, with the macros and the clock gate cell as black boxes). The descriptor damage of ``tests/cases/equiv_descriptor_truncated.sed`` failed it (4 points unproven). The APB unit (497 points) and the slot valid unit (1,028 points) were also proven alone. The bench passed 16 of 16 runs on the changed RTL (``signoff run --only design,bench``, 248 s). Mutants, coverage and CI were not run.

Results
-------

.. list-table:: Setup at SS, estimated wires
   :header-rows: 1

   * - Build
     - Cells, cell area after synthesis
     - Utilization at floorplan
     - Placement WNS / TNS
     - Global route, after setup repair / after hold repair
   * - route-10 (commit 635c293)
     - 50,918, 18,921 um2
     - 53.12%
     - -53.4 ps / -24.8 ns
     - -104.6 ps / -117.8 ps, TNS -113.0 ns
   * - x1: first three changes
     - 50,619, 18,929 um2
     - not checked
     - -101.1 ps / -102.2 ns
     - stopped
   * - x6: the same and the tails ungated
     - 52,294, 19,057 um2
     - 53.47%
     - -86.2 ps / -9.3 ns
     - -87.3 ps / -161.5 ps, TNS -177.9 ns, 6 hold endpoints left below 0 ps
   * - x5: the same and heads, tails, fill and live bits ungated
     - 53,718, 19,173 um2
     - above 53.5% (estimated from area)
     - -167.4 ps / -200.9 ns
     - stopped

The worst placement endpoint of x1, x5 and x6 was the descriptor's ``delivery_address``, from the descriptor banks' clock-to-output through the landing-address carry, which ABC maps differently for every small change of the netlist. Its slack at placement moved between -9.1 ps (run synth-04) and -169.4 ps for RTL of the same function. Ungating the tails helped TNS at placement and setup repair on global routes, but x6 lost it again in hold repair, which took its worst path from -87.3 to -161.5 ps and left six endpoints below 0 ps. The multiplexers of 1,728 ungated flops (x5) cost about 250 um2, beyond the half point over 53% that the floorplan check allows.

What follows
------------

The descriptor update does not fit behind the macro's clock-to-output with a margin that survives synthesis and placement noise. The header latency has two spare cycles, so the next change is to register the descriptor word before the update, a pipeline change that needs its own review rows and bench runs. The patch of these trials is not kept in the repository.
