Top global route, first attempt
===============================

The first global route of the top (``make top-grt`` after the clock tree and
repair of ``runs/top_cts_1.rst``) had not removed its overflow after 30
congestion iterations and 30 minutes, and was stopped. A second global route
of the same database with ``-allow_congestion`` and three iterations wrote the
congestion report, which was read by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflowing gcells
     - Capacity there
   * - Over ``u_tree``, horizontal
     - 8,765
     - 0
   * - Over the banks
     - 1,611
     - 0 in 1,523 of them
   * - Channel between ``u_bank0`` and ``u_bank2``
     - 244
     - 18 to 25
   * - Channel west of ``u_tree``
     - 32
     - 0

Only 108 nets overflowed over the tree. Traced through their buffers, they
run from the result registers (``u_egress.result_*``), which sit at the
tree's west pins, to the output buffer's queue, which the placer had put in
the egress strip east of the tree::

    CH u_egress.result_address\[9\]$_DFF_P_/QN => 2loads:_28322_
    CH u_egress.result_port\[1\]$_DFF_P_/QN => 2loads:_27990_
    CH u_egress.result_isid\[10\]$_DFF_P_/QN => 2loads:_28660_

Over a partition only M7 is free, and it is vertical, so no horizontal layer
crosses the tree. The keep-out closes the way south of it, which leaves only
the channel north of the tree, and the placer and the repairs, which estimate
straight wires, did not use it.

Fix
---

* The result pins move from just above the keep-out to the north end of the
  east edge.
* The rows of the egress strip below the result pins are trimmed at the
  keep-out stage (a placement blockage over them failed the row check on the
  taps already placed there), so no cell sits east of the tree except near
  the result pins, and the result bus goes round the tree's north end.
* The egress strip was widened from 8.7 to 14.5 um (egress utilization 0.3
  in place of 0.5) after detailed placement failed to legalize 4,071 hold
  buffers there (DPL-0036); the outline did not change, and the spine
  narrowed from 36.7 to 30.9 um.

The result port register then missed setup by 143 ps at its clock gate's
enable, which follows ``res_ready`` (500 ps outside) and must arrive a gate
setup (97 ps) and the gate's own tree earlier than the registers' clock. The
register now takes a plain load enable in the RTL, and the bench still passes
with a latency of 14.
