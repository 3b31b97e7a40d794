place-01: first placement of the full block
===========================================

``make place`` took the netlist of synth-01 through the floorplan, the scan swap and stitching, the power grid, global placement, ``repair_design`` and detailed placement in about 5.5 minutes on 8 threads.

The floorplan is derived from the netlist. The die is 163.94 by 245.16 um (aspect 1.495), the core 38,444 um2, and cells, taps and macros fill 53.0% of the core at the floorplan. After placement and repair, utilization is 57.5% with 74,106 instances, 0.5% of them SLVT. The density map shows the band densest, as the review expected (DR10), and the west strip and the pin channels lightly used.

.. image:: place-01.png
   :width: 300

Timing at SS missed by far: WNS -2,148 ps and TNS -17,990 ns (-2,211 ps after global placement). The worst endpoints are the scan-enable pins of the scan flops. ``repair_design`` buffered the ``scan_en`` net, which reaches about 14,300 SE pins, as a chain of about 110 buffers instead of a tree, so the far end of the chain arrives more than 2 ns late against the 500 ps input budget of ``scan_en``. A trial with a global ``set_max_fanout 20`` built a tree and moved WNS to -1,342 ps (endpoint ``u_descriptor.delivery_address[63]``), but added 32,712 buffers and 14 minutes, so it was not kept.

The next run builds ``scan_en`` as a placed buffer tree and then reads the functional paths. The early sign-off on this global placement (``signoff run --early``) passed every group it judges.
