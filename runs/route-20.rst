route-20: stopped after placement on a rippled landing add
===========================================================

Run route-20 was ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12`` in a clean clone of commit b4c8079, the first layout of the held-key entries and of the punt that keeps its ring. It was stopped during the clock stage, because placement ended 127.2 ps short at SS where route-19's placement had +1.1 ps.

.. code-block:: text

   [INFO RSZ-0094] Found 1489 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -395.002 |   -35687.7 |  -125175.5 |   1489 | u_descriptor.delivery_address\[42\]$_DFF_P_
    final |      18 |    1231 |       98 |      1 |    86 |    +0.0% | -126.448 |   -21360.0 |    -4346.5 |     52 | u_descriptor.delivery_address\[42\]$_DFF_P_
   worst slack max -127.2
   tns max -4359.0

Synthesis gave 51,920 cells (route-19: 49,326). The worst paths run from ``u_desc_bank2.u_ram/rd_out[89]``, an offset bit of the descriptor word, through the read multiplexer and about 24 gates of ``OA211``, ``OR2`` and ``MAJ`` cells to ``landing_carry``, and from there through the upper host bits to ``u_descriptor.delivery_address[56]`` and its neighbours (1,176.4 ps of arrival against 1,049.2 ps required). The RTL of the landing address had not changed. ABC maps the whole block at one delay target and does not know that the macro's data arrives 254 ps after the clock, so a change elsewhere in the netlist was enough for it to trade the add's prefix tree for a chain. In route-19 the same add was off the worst paths.

Commit 6c150cf puts the descriptor's four adds through ``tme_prefix_adder``, a Kogge-Stone tree whose generate bits of each level are kept as nets, so the carry passes five levels whatever the mapping. Run route-21 is the full run of that commit.
