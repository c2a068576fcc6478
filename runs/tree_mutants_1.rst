Tree mutants 105 and 106
========================

Two tree mutants survived the mutants check on the top-level testbench, which
reaches the tree only as ``u_tree`` inside the top.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the top-level testbench cannot see it
   * - 105
     - ``reset_n`` inverted on ``fres_valid_q`` (``fdb_tree``)
     - The top leaves ``fres_valid`` unconnected
   * - 106
     - The data register's gate enable ``accept || !sweep_done`` stuck at 1
       (``fdb_tree_maintenance``)
     - The register then follows ``mnt_req_wdata`` while an access waits for
       its SRAM. The top drives ``mnt_req_wdata`` from the command's copy of
       CMD_WDATA, which changes only when a command starts, and CMD.BUSY holds
       until the tree has answered, so it never changes during the wait

Tree testbench
--------------

``tests/fdb_tree_tb.sv`` drives ``fdb_tree`` directly and is listed in
``signoff/fdb_tree.toml`` as an extra bench, with runs ``+seed=1`` and
``+seed=2`` (together under 0.1 s). It checks every forwarding output in every
cycle against the tables that it wrote, and every maintenance response, its
time and its data. To catch 106, each SRAM of the service, next-hop and bridge
tables is written while lookups enable it in every cycle, and the request
fields are changed at random from the cycle after the handshake on, so the
read back shows whatever the held data register lost. Both mutants fail both
runs, and the unmodified RTL passes them:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+seed=1``
     - ``+seed=2``
   * - Unmodified
     - BENCH PASS
     - BENCH PASS
   * - Mutant 105
     - ``fres_valid 0, expected 1`` at cycle 1436
     - the same at cycle 1433
   * - Mutant 106
     - ``table 2 index 0dc read ..., expected ...`` at cycle 2649
     - ``table 1 index 3de read ...`` at cycle 2620

An extra bench does not count at a release, where both mutants stay
survivors of the top-level testbench.

Structural proof for 105 at the top
-----------------------------------

``tests/fres_valid_cone.ys`` (run ``yosys tests/fres_valid_cone.ys`` from the
repository root) reads the whole top RTL with the kit cells and SRAMs as
shells, flattens it with no cleanup, and collects the whole fan-out cone of
``u_tree.fres_valid_q``, through every cell, flip-flop and shell. The cone
holds only the tree's reset assertions and the unconnected ``u_tree.fres_valid``,
and contains no output of ``crinoid_fdb``. As a control, the same search from
``u_tree.fres_svc_valid_q`` does reach ``res_data`` and ``ahb_hrdata``.

This is an unbounded result that holds for any inputs and any start state,
because it rests on connectivity alone. Mutant 105 changes only the next
state of ``fres_valid_q``, so no output of the top can differ with it. The
script runs in about 3 s. It says nothing about the tree's own output
``fres_valid``, which the tree testbench checks.

No proof was made for 106. Its argument at the top, given in the table above,
comes from reading the command engine and has not been checked formally.
