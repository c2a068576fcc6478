Crinoid-FDB design review
=========================

The plan was read against the requirements by reviewers who had no part in
it, looking for faults they could show with a concrete case. Findings R1 to
R10 come from the review of the first plan, R11 to R14 from a second reading
of it, R15 from a failing testbench run on the first RTL, R16 from the
reading of the register stations added after the first routed top, R17
to R22 from the review of the first routed top and its sign-off run, R23
from the reading of the command engine's issue station, R24 from two
readings of the access copies, R25 from two readings of the queue
reads, and R26 from a reading of the bank's event outputs for its own
testbench. The fix of each is in the specification or the interface
document, and the last column names the testbench run (``+test=NAME``), model
or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Descriptors 1 to 3 all hash to bank 0. If DA lookups queued like SA
       learns, DA 3 would leave two clocks late and the in-order merge could
       never catch up at one descriptor a clock.
     - serious
     - DA lookups have strict priority and a fixed slot, and at most one
       exists a clock. SA learns, aging and software use a low-priority queue
       per bank. A DA may overtake a queued SA, and the interface document
       states that outcome.
     - ``workload`` (maximum latency, throughput), ``onebank``
   * - R2
     - A software read of the service table during traffic would put its data
       into the lookup path and shift every later result by one descriptor.
     - serious
     - The tree has its own maintenance port. An access uses an SRAM in a
       cycle that no lookup enables, and after 32 cycles of waiting the top
       inserts an ingress bubble. Maintenance data never enters the lookup
       pipeline.
     - ``maint``; bank pipeline model
   * - R3
     - Four banks can report learns in one clock, faster than one handshake
       can carry them to ``hclk``, so counters in ``hclk`` lose counts.
     - serious
     - The counters are in ``clk`` and take up to four events a clock.
       Software reads a snapshot taken by one write to CNT_SNAP.
     - ``workload`` (every counter against the testbench's own count)
   * - R4
     - After ``rst_n`` alone, status still reads the old state and a pending
       command never gets its acknowledge, which stops the AHB bus.
     - serious
     - A ``clk`` ready flag, low from the reset until the table sweep ends, is
       synchronized into ``hclk``. While it is low, ``clk`` accesses get
       ERROR and a pending one is withdrawn. STATUS.CLK_RESET_SEEN records
       the reset.
     - ``reset_core``, ``reset_both``; handshake model
   * - R5
     - With ``res_ready`` low, admission went on until an internal FIFO
       overflowed and every later result took another descriptor's service.
     - serious
     - Admission credits are taken at ``desc_`` and returned at ``res_``. The
       output buffer holds the whole pool of 20, and the service result meets
       its forwarding lookup through fixed stages.
     - ``backpressure``
   * - R6
     - With synchronous resets only, ``desc_ready`` stayed high for two edges
       after ``rst_n`` fell, and nothing reset with the clock stopped.
     - moderate
     - Reset synchronizers assert at once and release after two edges, and
       ``desc_ready``, ``res_valid`` and ``crd_`` are gated by the
       synchronized reset. ``ahb_hreadyout`` is high in reset.
     - ``reset_core``, ``reset_both``; four-state reset simulation
   * - R7
     - The kit's SRAM model ORs write data into the row, so a four-state run
       keeps X after the table sweep.
     - moderate
     - The SRAMs are simulated by the project's own model, which overwrites
       on a write and drives X when not enabled.
     - every run; four-state reset simulation
   * - R8
     - The IR run of a partition fed along the whole length of its M6 pins
       misses the drop along them between the top's via stacks.
     - moderate
     - The top's M9 pitch over partitions is 40 um or less, and each
       partition's IR run is fed only at the top's M6 to M7 vias
       (``make top-sources``). Fed that way at the top's first M7 pitch of
       40 um the bank's VDD dropped 3.7%, so M7 runs at 10 um for each rail.
     - partition IR runs of the whole sign-off runs: bank 0.40%, tree 0.63%
       against 1%; the top's IR run, fed at its bump points, fails: VDD
       3.90%, VSS 4.88% against 2% (top sign-off run, crinoid_fdb 20,
       ``runs/top_route_1.rst``), listed in ``signoff/pending``
   * - R9
     - 460 / 288 is not 1.6, and 460.8 um is not on the site grid.
     - moderate
     - The outline is n rows of 0.27 um by 8n sites of 0.054 um.
     - top outline check
   * - R10
     - Every fakeram input needs about 50 ps of hold, about five buffers an
       input, which the cell estimates left out.
     - moderate
     - Address and write data are shared by a table's SRAMs with the hold
       delay ahead of the fan-out, and the buffers are counted.
     - placed cell counts against the estimates
   * - R11
     - One C-DA in every descriptor (a broadcast storm) sends a DA lookup to
       bank 0 in every cycle. Its queue never issues, its writes never reach
       the SRAMs, and a software command on it is never acknowledged.
     - serious
     - A queue head or a pending write that has waited 16 cycles makes the top
       insert an ingress bubble, repeated until served. Admission stops
       before a queue can overflow, so no SA learn is lost.
     - ``onebank``
   * - R12
     - The top's IR limit has no current for the five partitions, so the top
       run could pass 2% on the current of its own cells.
     - moderate
     - The top's IR run draws each partition's own total power (SRAMs, logic
       and clock) at the partition's supply pins.
     - the top's IR run in its sign-off run, which adds each partition's own
       run's power at its supply pins (signoff's default for a hardened
       block): run in crinoid_fdb 20 with 259 mW in all (the IR run's log),
       each bank at 44.8 mW and the tree at 57.9 mW of their own runs; the
       drop fails its limit (row R8)
   * - R13
     - Software reads a set, finds a key absent and a way free, and writes
       that way while an SA learn of the same key lands there, leaving two
       valid entries for one key.
     - serious
     - Software add and delete address a key. The bank searches the set and
       updates the hit way or the lowest invalid way in one operation, in
       queue order with the SA learns, and reports a full set.
     - ``swtable``; bank pipeline model
   * - R14
     - An AHB write in the first cycle after ``hresetn`` rises is sampled
       while the slave is still in internal reset and completes with OKAY
       without taking effect.
     - moderate
     - The address phase is captured even during the synchronizer's release
       delay, and its data phase is held with ``ahb_hreadyout`` low until the
       internal reset has released.
     - ``reset_ahb``; handshake model
   * - R15
     - SA learns of one set arrive in every cycle while aging runs. The bank's
       queue stays at its admission limit, an aging step never finds room
       beyond the SA reserve, and AGED stays 0 after 18 sweeps.
     - serious
     - An aging step or software request that has waited 16 cycles for room
       holds admission until it has entered its queue. Each held cycle counts
       as a bubble.
     - ``hazards``
   * - R16
     - With the read stations, the acknowledge rises one ``clk`` cycle after
       the access. With ``hresetn`` held 3 ``hclk`` cycles inside and 2
       ``clk`` edges an ``hclk`` edge, the acknowledge of an access whose
       request the reset cleared is seen by the next read, which then
       completes OKAY with the lost access's data (21 of 4,860 directed
       runs in Icarus).
     - moderate
     - The acknowledge rises only while the ``clk`` side still sees the
       request.
     - handshake model with the acknowledge one edge after the access
       (passes; a variant without the guard also passes, since the model's
       synchronizers do not reach this case); the directed hresetn sweep of
       the access unit; ``+test=reset_ahb`` and the other AHB tests
   * - R17
     - Scan links between the top's clock branches, which the tree spread
       over 250 ps, missed hold at FF by up to 104.9 ps (1,294 endpoints),
       more than hold buffers could mend in the crowded west channel.
     - serious
     - The chains stage orders each chain by clock branch and placement
       after the tree, and puts a DLLx1 lock-up latch on every link between
       branches or levels that is under 10 ps of shift hold.
     - chains stage of crinoid_fdb 21 (296 latches, SI hold in shift +9.7
       ps at FF); scan shift simulation of every chain on its repaired
       database
   * - R18
     - The bank's ``rsp_`` and ``evt_`` outputs and the tree's ``fres_``,
       maintenance and ``scan_out`` outputs missed hold at the top's
       registers in the flat assembly by 12.9 to 114.0 ps, which no
       partition constraint asked for.
     - serious
     - The one rebudget gives each such output group a hold budget (the
       specification's budget record), and the top's clock plan balances
       its registers with the partitions' at SS and FF.
     - partition sign-off runs fdb_bank 6 and fdb_tree 6; flat timing of
       crinoid_fdb 24: ``fres_`` +12.2 ps, ``mnt_`` +8.5 ps, ``rsp_``
       +45.6 ps, tree ``scan_out`` +19.6 ps, ``evt_`` still -7.4 ps on 4
       endpoints at FF (after -36.0 ps in run 22)
   * - R19
     - The access port's read data went out to the far registers and back
       across the channel between ``u_bank1`` and ``u_bank3`` in one cycle
       and missed setup by 141.8 ps at SS.
     - serious
     - Read stations beside each unit (the specification's Control
       description); R16 covers their reading.
     - ``+test=reset_ahb`` and the AHB tests; handshake sweep; placement of
       crinoid_fdb 21 (read data +112 ps with ideal clocks)
   * - R20
     - The output buffer's clock-gate copies, added by the clock tree stage
       after fan-out repair, left ``scan_en`` at 1.02 ns of slew on 292 test
       enables, since every later repair held ``scan_en`` constant.
     - moderate
     - The clock tree stage repairs the test enables in the flow's own
       mode, where ``scan_en`` switches.
     - clock tree stage on budget abstracts (273.6 ps); electrical check of
       crinoid_fdb 24 (0 pins over 320 ps, worst 308.6 ps at SS)
   * - R21
     - The top's registers were delayed up to the tree's late end and the
       global route led clock nets through the tree's channel after
       balancing, so port registers spread 115 ps at SS against 50 and the
       latency moved with the corner.
     - serious
     - The latency plan of the specification's Clocking section: clock nets
       led before balancing, branches to a common target, port registers
       held as one group, slew-bound leaves split.
     - clock tree stage of crinoid_fdb 21 (port registers -7.9 to +28.3 ps
       at SS); clocks check of crinoid_fdb 24 (port-register skew 23.4 ps
       at SS, 26.2 ps at TT and FF)
   * - R22
     - The top's supply mesh dropped 3.90% (VDD) and 4.88% (VSS) against
       2%, since M8 and M7 carried the partitions' current sideways to
       their centre lines and VSS's M9 straps lay far from them.
     - serious
     - M8 at 6 um for each rail, M9 pairs near every centre line, M7 pairs
       on the tree's centre line (the specification's Layers and power).
     - grid model of crinoid_fdb 21 (1.63% and 1.91%); ir check of
       crinoid_fdb 22 and 24 (VDD 1.63%, VSS 1.91%)
   * - R23
     - The command write's decode reached the request gate, the bank command
       registers and the tree's request in one cycle and crossed ``u_bank1``
       up to four times (-134.6 ps at SS at global route of crinoid_fdb 21).
       The reading of the issue station found no functional fault: the
       window in which ``bank_pending`` is set while ``cmd_bank_bank`` still
       names the last command's bank meets no software event, since only
       the command port's operations return one and one command is
       outstanding. It found that the ``u_tree_rsp_gate`` enable's miss is a
       reset path, not part of the decode.
     - moderate
     - The start is registered and the command issued one cycle later, with
       busy and the status set in the write cycle (the specification's
       Control description); the reset path is cut with the partitions' own
       reset cut.
     - bench (16 items) and mutants; setup of crinoid_fdb 22
   * - R24
     - The captured write flag, index and write data of the register access
       had one copy for the command engine, the aging unit and the counters.
       Its shared decode gates were placed by the tree, so the aging timer's
       load crossed the channel between ``u_bank1`` and ``u_bank3`` out and
       back (-65.3 ps at SS in crinoid_fdb 24). Two readings of the copies
       found no functional fault. An equivalence simulation of the control
       block against the previous RTL, with random accesses to every clk
       register, random resets and ``scan_en`` pulses, gave no mismatch in
       607,084 cycles (29,608 accesses), and four broken copies were all
       caught. The readings noted that the copies rest on synthesis keeping
       them apart, and that CMD, ADDR and SRC are read back through the
       data side's copy.
     - moderate
     - Four copies, for the command side, the data side, the aging unit and
       the counters, each behind a clock gate of its own (the
       specification's Control description). The synthesized netlist holds
       all four, and the placement stage keeps the data side's copy with the
       data side in the tree's channel.
     - bench (16 items), coverage, mutants (2 of 2), handshake sweep and
       four-state reset on the new RTL; placement of crinoid_fdb 26 (setup
       +0.5 ps at SS, TNS 0) and its global route (-7.7 ps), where the
       access paths left the worst list
   * - R25
     - A rebuild of release 1.1 from a clean checkout left three families of
       queue reads into port registers within 15 ps at SS: the output
       buffer's read pointer into ``res_data`` (+8.3 ps), ``res_ready``
       through the pop into ``res_data`` (+10.1 ps, -0.6 ps flat) and the
       request issue queues' read pointer into ``req_src`` and ``req_op``
       (+11.9 ps). The encoded read pointer was decoded ahead of the 19- and
       8-entry read muxes, the count's adder sat after ``push`` and ``pop``,
       and the placer pulled ``res_ready``'s gates and the delivered-result
       register away from its pin. Two readings of the change found no
       functional difference. The first found that kept wires meant to hold
       the count's and the port load's structure were undone by synthesis,
       and they were dropped. The second found that no bench pops an empty
       queue, so the reset value of ``count_down`` is reached by no
       simulation. An equivalence simulation of the output buffer and the
       request issue against the previous RTL, with random results,
       ``res_ready``, resets and ``scan_en``, gave no mismatch in 4.5
       million cycles each, with and without the credit limit, and broken
       copies of the rotate and the count were all caught. A formal check
       of the queue alone at a width of 2 proved the count and the head
       equal to the previous RTL's at both depths; at full width it did not
       finish.
     - moderate
     - The read pointer is one-hot, and ``count_up`` and ``count_down`` hold
       the count's neighbours, so ``push`` and ``pop`` only select among
       registers (the specification's Egress description). The placement
       stage holds ``res_ready``'s first gates and the registers that they
       drive at its pin, and the ECO stage has no hand edits.
     - bench (16 items), four-state reset and lint on the new RTL; the
       clean-checkout run crinoid_fdb 30 (``runs/top_route_8.rst``); the
       FIFO equivalence bench (``make fifo-equiv``), which compares the new
       FIFO with the previous RTL at depths 19, 8, 3, 5 and 12 and pops empty
       queues, so the reset value of ``count_down`` is now simulated
   * - R26
     - The interface document said that the bank's ``rsp_hit``, ``rsp_src``,
       ``evt_code`` and ``evt_data`` keep their last values while their valid
       is low. The bank loads its port registers on every request that
       reaches the decision, so a DA lookup after an SW_READ event changes
       ``evt_code`` and ``evt_data`` with ``evt_valid`` low. By reading, the
       top reads them only with their valid, so no top output changes.
     - minor
     - The document now says that the four fields load with every request
       and are read only with their valid (Bank partition ports). The RTL
       is unchanged.
     - by reading only; the bank events bench (``tests/fdb_bank_events_tb.sv``)
       judges the fields only while their valid is high
