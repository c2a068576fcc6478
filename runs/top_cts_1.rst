Top clock tree, first attempts
==============================

The top was placed on the routed partitions' views (LEF and one Liberty file
per corner, each written in a session of its own) and its clock tree built
four ways before the fifth was kept. Figures are at the tree stage, before
repair, from ``make top-cts`` (log ``build/crinoid_fdb/logs/cts.log``, report
``cts.rpt``). Setup is in the flow's own mode for runs A and B and in
``func`` from run C on.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Top registers' mean clock, SS
     - Partition registers against it, SS
     - Worst setup, SS
     - Cause
   * - A
     - stock, partitions on ``clk``
     - 682 ps
     - -76 to -10 ps
     - -573 ps at clock-gate enables
     - The builder puts blocks and clock gates together on a macro tree and
       delays the register tree by 11 buffers (280 ps), so the gates and the
       registers behind them came about 400 ps before the free registers.
   * - B
     - stock, partitions on their own trunk
     - 638 ps
     - -10 to -7 ps
     - -531 ps at clock-gate enables
     - The partitions were balanced, but the clock gates stayed 330 ps ahead
       of the registers: a gate of the output buffer drives 100 registers
       spread over 160 x 120 um, and its own tree is deep.
   * - C
     - B with each gate copied for every 45 um square of its registers
       (133 copies)
     - 716 ps
     - -69 to -24 ps
     - -809 ps at the output buffer's gate enables
     - The enables come from ``res_ready`` (500 ps outside) through the
       bypass decision, and a NOR2x1 drove seven copies at 758 ps of slew.
   * - D
     - C with ``-no_insertion_delay``
     - 668 ps after four delay stages
     - -21 to -14 ps
     - -595 ps; hold -361 ps
     - Gated registers came up to 401 ps after free ones (latency 528 to
       955 ps). Hold repair stopped at its buffer limit (RSZ-0060) after
       6,809 buffers with -357 ps left.

The lines that decided it, from run D's report:

::

    Clock clk
      954.7 source latency u_egress.u_out_buffer.u_queue.g_entry[2].data[53]$_DFF_P_/CLK ^
     -528.4 target latency u_egress.result_kind[0]$_SDFF_PN1_/CLK ^
    --------------
      401.3 setup skew

    u_egress.u_out_buffer.u_queue.g_entry[15].u_gate.u_icg_clone_0/ENA (ICGx1_ASAP7_75t_R) 1399.4 1994.3 -594.8 (VIOLATED)

Fixes that followed
-------------------

* The partitions' clock pins are taken off ``clk`` before the tree is built
  and fed by a trunk of their own from the port, up the spine to the banks
  and across to the tree, with a buffer at each pin. The top's tree is then
  delayed by whole buffer stages to the banks' registers, and the tree
  partition's branch by its own stages, using each view's
  ``min/max_clock_tree_path`` as the partition's insertion.
* Clock gates whose registers spread over more than one 45 um square get a
  copy for each square that holds at least eight of them.
* The output buffer's queue no longer waits for ``res_ready`` to clock its
  entries: a result is written into the queue whenever the port register or
  the queue is occupied and kept only if it does not pass to the port (RTL
  change in the FIFO's ``write`` and ``push``, latency still 14 cycles,
  bench passing).
* Setup is repaired against ``func``, and hold in the flow's own mode, which
  leaves ``scan_en`` free; the flow's mode holds ``test_mode`` low so that the
  reset bypass no longer puts ``rst_n`` on the outputs' gating at 1 GHz.
* The stock tree (run C's setting) is kept, because it balances gated
  against free registers; ``-no_insertion_delay`` does not.
