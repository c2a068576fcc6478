Crinoid-FDB releases
====================

Since release 1.2
-----------------

No release has followed 1.2. The work since then, in ``runs/top_route_9.rst``,
``runs/top_route_10.rst``, ``runs/top_route_11.rst`` and
``runs/top_eco_1.rst``:

- ``runs/signoff.csv`` holds run 31's top figures, written by a
  ``--record`` run of run 31 with ``--only`` on the eight checks that own
  them, and ``signoff/pending`` was emptied (commit ``bbdf347``).
- ``make signoff`` from a clean clone of ``bbdf347`` (run 32) rebuilt both
  partitions exactly as runs 7 and 8, and each gave SIGNOFF PASS (29
  checks). The top's detailed route differed from run 31's, and after its
  ECO stage the top missed setup at SS by 4.3 ps (the access port's captured
  index into the command engine's key gate), so ``signoff/pending`` lists
  that item again. The run was stopped once the top was built, and only the
  slack, electrical, clocks and parasitics checks ran on it.
- The ECO stage slims hold buffers on paths near setup failure and repairs
  setup to 25 ps (commits ``3284787`` and ``596dc8e``). Trial run 31e gave
  +4.5 ps on run 31's route. A margin of 35 ps gave -12.6 ps on run 32's
  route (run 33).
- A FIFO equivalence bench against the queue's earlier RTL pops empty
  queues and runs in CI (commit ``4afba72``, review row R25).
- The top's synthesis works in its build folder and no longer in ``/orfs``
  (commit ``2a5d32d``). Runs 30 to 32 synthesized the top there.
- ``make signoff`` records each level's verdict from the word of its SIGNOFF
  line, so a level that ends SIGNOFF OPEN or PARTIAL fails the target
  (commit ``96951cf``).
- ``make signoff`` from a clean clone of ``bb8bcc7`` (run 35) gave SIGNOFF
  PASS at all three levels: the partitions again exactly as runs 7 and 8,
  and the top with setup +5.1 ps at SS and hold +5.9 ps at FF. Scan shift,
  SLVT share, four-state and check-top passed, and flat timing failed by
  3.8 ps on ``res_ready`` into ``res_data[69]`` and ``[70]``, so the target
  failed and the design is not signed off.
- Eleven statements of the interface document and the specification were
  made true of the design, and the handshake model tests the ready flag
  before the acknowledge, as the RTL does (commit ``79f87f0``).
- The testbench reads a bank entry in the request slot right after an SA
  learn, of another set and of the entry itself (``swtable``), and checks
  that ``rst_n`` clears the WAY that a bank read left in CMD
  (``reset_core``).
- The top's grid stage removes straps that pdngen draws below minimum
  width, which had left an M7 strap 18 nm wide at the core's north-west
  corner (commit ``b79ca5a``), and ``check-top`` holds every strap and via of
  the top's grid to width and cut enclosure. An own deck measures spacing
  at short edges on every level's whole GDS, and finds M3.S.2 at every level
  (``runs/top_route_11.rst``).

Release 1.2
-----------

Release 1.2 is the top run crinoid_fdb 31 on the partitions fdb_bank 8 and
fdb_tree 8, built by ``make signoff``. Both partitions pass their whole sign-off runs.
The top's whole run passes every check but one: its record check fails,
because ``runs/signoff.csv`` still holds release 1.1's figures and the
queue change moved three of them by more than 2%. The design is therefore
not signed off, and ``signoff/pending`` lists that row. Setup at the top is
+1.9 ps at SS and hold +6.4 ps at FF.

Commit
~~~~~~

Release 1.2 is the commit tagged ``v1.2``. ``make signoff`` ran from a clean
clone of commit ``c0a2b19`` (run 30), whose top stopped in its global route
stage on GRT-0232, and then on commit ``56d022f`` in the same build folder
(run 31), which finishes that stage's incremental route over the three full
gcells and passes check-top the final database. Run 31 rebuilt only what
those changes reach: the top from its global route onwards, every sign-off
run and every own check. The partitions, their views and the top through
its timing repair are run 30's, whose inputs are the same in both commits.
Later commits change only tests, proofs and documents. The changes since
release 1.1:

- The queues of the egress and the request issue read their head through a
  one-hot pointer, and their count's neighbours are registers (RTL commit
  ``8d1d951``, review row R25).
- The placement stage holds ``res_ready``'s first gates and the register
  they drive at its pin (commit ``22a88da``).
- The ECO stage has no hand edits (commit ``91350fd``).
- Every view file of a partition is a target of its rule, and
  ``make signoff`` signs each level off as soon as it is built (commit
  ``e657fa7``).
- The testbench covers refused moves in every bank and CMD_ADDR written
  during a command. The bank and the tree have their own extra benches, and
  two fan-out proofs settle three mutants that no test can reach
  (``runs/bank_mutants_1.rst``, ``runs/tree_mutants_1.rst``).
- The interface document says that the bank's ``rsp_`` and ``evt_`` fields
  are read only with their valid (review row R26).

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - fdb_bank
     - whole run on fdb_bank 8 in run 31, commit ``56d022f``
     - SIGNOFF PASS, 29 checks (also in run 30, commit ``c0a2b19``)
   * - fdb_tree
     - whole run on fdb_tree 8 in run 31, commit ``56d022f``
     - SIGNOFF PASS, 29 checks (also in run 30, commit ``c0a2b19``)
   * - crinoid_fdb
     - whole run on run 31, commit ``56d022f``
     - SIGNOFF FAIL (29 passed; failed: record; not applicable: frozen,
       antenna, rebuilt, faults)

The record check compares the run's main figures with ``runs/signoff.csv``
within 2%. It failed on synthesized cells (20,285 against 22,069), wire
length (387,887 against 373,040 um) and excepted endpoints (2,567 against
2,419). Timing, electrical, clocks, IR, power, DRC, LVS, routing,
crossings, equivalence, gate simulation, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - Figure of run 31
     - Value
   * - Setup at SS, ``func``
     - +1.9 ps (``u_ctrl.u_access.data_index[4]`` into
       ``u_ctrl.u_cmd.u_key_low_gate``'s enable)
   * - Hold at FF
     - +6.4 ps (``u_req_xbar.g_bank[2].u_issue.req_key[21]``)
   * - Worst slew
     - 316.6 ps at SS, 0 pins over 320
   * - Port-register skew, ``clk``, SS / TT / FF
     - 41.4 / 43.3 / 44.2 ps, 0 of 329 over 50
   * - Clock-pin slew at TT
     - 52.7 ps
   * - IR, VDD / VSS
     - 1.65% / 1.91%
   * - Power at TT, workload
     - 253.5 mW
   * - Placed cells at the top
     - 33,485
   * - DRC, LVS, routing
     - pass (deck on 273 of 1,363 windows), pass, 0 violations

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result in run 31
   * - ``make scan-shift``
     - PASS: all 13 chains shift (bank 4, tree 4, top 5)
   * - ``make check-top`` on the final database
     - PASS: outline 463.104 x 289.440 um on the grid, keep-out, channels,
       pins, layers, chains with 263 lock-up latches
   * - ``make four-state``
     - PASS
   * - ``make flat-timing``
     - PASS: setup +0.8 ps at SS in ``func`` (``res_ready`` into
       ``u_egress.u_out_buffer.res_data[90]``), hold +4.1 ps at FF, the
       banks' ``reset_n`` +15.7 ps, ``shift`` met. It rests on a
       typical-only SRAM model
   * - ``make check-vt-share``
     - PASS: SLVT is 6.2% of 143,096 cells (at most 28%)
   * - ``make handoff``
     - PASS: 35 files (711 MB) in ``build/handoff`` in 470 s, from run 31's build, every view read back by its tool
   * - ``make eco-selftest``
     - PASS, 7 of 7, with the ECO stage of ``56d022f``

Times
~~~~~

The phases are given in the README. Run 30 took 1 h 26 min to the start of
the top's global route stage, which stopped 31 minutes later. Run 31 took
3 h 2 min from the start of that stage to the end of its own checks.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Record of the top's figures
     - record check failed on three figures
     - ``runs/signoff.csv`` holds release 1.1's figures; a ``--record``
       run of run 31 has not been made yet
   * - Setup margin at the top
     - +1.9 ps at SS, against an aim of +15 ps
     - the access port's captured index crosses the die into the command
       engine; the queue families lose 150 to 170 ps to hold buffers on
       shared branches (``runs/top_route_8.rst``)
   * - Clean-checkout run
     - run 31 is ``make signoff`` of ``56d022f`` in run 30's build
     - run 30's top stopped in its global route stage, and a second clean
       run has not been made yet
   * - SRAM timing and power
     - every SRAM figure
     - a typical-only model derated by 10%, so those figures are estimates
   * - Mutants at a release
     - bank 6 and 27 survive; bank 103 and tree 105 and 106 are caught only
       by the partitions' extra benches
     - 6 and 27 are proved by fan-out to change no bank output, 105 to change
       no top output; 106 has an argument by reading only

What was not run
~~~~~~~~~~~~~~~~

- A ``--record`` or ``--release`` run of the top for release 1.2.
- A single clean-checkout ``make signoff`` of the release commit.
- A CI dry run of the commits after ``1cab2fd``.
- The DRC deck ran on the 273 windows that the sign-off command draws.

Release 1.1
-----------

Release 1.1 is the routed top run crinoid_fdb 28 on the partitions fdb_bank
7 and fdb_tree 7. Each level passes its whole sign-off run: fdb_bank 7 and
fdb_tree 7 give SIGNOFF PASS (29 checks each), and crinoid_fdb 28 gives
SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, faults, record). Flat timing across the levels passes, and so does every own
check. The runs were made level by level and stage by stage, on the commits
named below; ``make signoff`` has not been run from a clean checkout of the
release commit (What was not run).

Commit
~~~~~~

Release 1.1 is the commit tagged ``v1.1``. It builds run 28: its RTL is
that of commit ``d898268``, and its constraints and flow up to the detailed
route are those of commit ``da1c747``, which built run 26. Run 28 is run
26's routed database through the ECO stage of the release commit, whose
hand edits (``flow/top/eco_edit.tcl``) move the result counter's register
and the output buffer's pop gates onto ``res_ready``'s path
(``runs/top_route_7.rst``). The partitions' layouts are those of fdb_bank
6 and fdb_tree 6 (commit ``55381a6``), signed off again as runs 7.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - fdb_bank
     - whole run on fdb_bank 7, commit ``55a3a90``
     - SIGNOFF PASS, 29 checks
   * - fdb_tree
     - whole run on fdb_tree 7, commit ``55a3a90``
     - SIGNOFF PASS, 29 checks
   * - crinoid_fdb
     - whole run with ``--record`` on run 28 (ECO stage of commit
       ``cfb90e4``)
     - SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, faults, record)
   * - crinoid_fdb
     - whole run with ``--release`` on run 28
     - SIGNOFF PASS (30 passed, the record check included; not applicable: frozen, antenna, rebuilt, faults)

The partitions' ``--release`` runs on commit ``da1c747`` passed 29 checks
each; their layouts, RTL, constraints and flow have not changed since.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 28
   * - ``make scan-shift``
     - PASS: all 13 chains shift (bank 4, tree 4, top 5), 277 lock-up
       latches
   * - ``scripts/check_top.tcl`` on the final database
     - PASS: outline 463.104 x 289.440 um on the grid, keep-out, channels,
       pins, layers, chains
   * - ``make four-state``
     - PASS, and its self-test fails on its bad case as it should
   * - ``make flat-timing``
     - PASS: setup +1.8 ps at SS in ``func`` (``res_ready`` into
       ``u_egress.u_out_buffer.res_data[33]``), hold +4.1 ps at FF, every
       partition port group met, ``shift`` met. It rests on a typical-only
       SRAM model
   * - ``make check-vt-share``
     - PASS: SLVT is 6.2% of 144,658 cells (at most 28%)
   * - ``make handoff``
     - PASS: 35 files (710 MB) in ``build/handoff``, every view read back by its tool (LEF and Liberty pins against the netlists, GDS cell names, SPEF annotation in OpenSTA, constraints, budget record, flat timing of the same sign-off files); run in the build folder, not from a clean checkout
   * - ``make eco-selftest``
     - PASS, 7 of 7 (the stage keeps the untouched wires on gcd, and its
       three bad cases fail, one of them the top's own edits)

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - SRAM timing and power
     - every SRAM figure
     - a typical-only model derated by 10%, so those figures are estimates
   * - Thin margins
     - top setup +5.1 ps at SS, hold +5.1 ps at FF; flat setup +1.8 ps,
       flat hold +4.1 ps (the bank's own, which covers none of the 4 to
       6 ps that a partition's hold can read worse flat than alone)
     - met, with little to spare for a different extraction or SRAM model

What was not run
~~~~~~~~~~~~~~~~

- ``make signoff`` and ``make handoff`` from a clean checkout of the
  release commit. A full rebuild takes longer than a working session on this
  machine (the top's detailed route alone took 3 h 22 min on shared cores,
  then the ECO stage 27 minutes and the three whole sign-off runs about 4 h
  one after another). Run 26 was built stage by stage and run 28 from its
  routed database. Every stage is pinned to a thread count so that a
  rebuild should repeat it, but a repeat has not been checked.
- The DRC deck ran on the windows that the sign-off command draws, not on
  the whole top.

Release 1.0
-----------

Release 1.0 is the routed top run crinoid_fdb 27 on the partitions fdb_bank
7 and fdb_tree 7. It is **not signed off**. Both partitions pass their
sign-off runs, but the top does not pass its own. Its whole sign-off run gives SIGNOFF OPEN: setup misses by 4.3 ps at SS on one endpoint, and every other check passes. Flat timing across the levels misses setup by 12.8 ps on the same input path. It is released
as the best routed database after seven attempts at the top's timing, each
listed in the sign-off pending list with its figure and cause.

Commit
~~~~~~

Release 1.0 is the commit tagged ``v1.0``. It builds run 27: its RTL is
that of commit ``d898268``, and its constraints, sign-off configuration
(apart from the pending list) and flow up to the detailed route are those
of commit ``da1c747``, which built run 26. The release commit puts the ECO stage between the detailed route and
the final stage, and sets the router's non-default rules aside on untouched
nets while it routes.

The partitions' layouts are those of fdb_bank 6 and fdb_tree 6 (commit
``55381a6``). Their RTL, constraints and flow have not changed since, and
runs 7 signed them off again on later top RTL, since their testbench
includes it.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - fdb_bank
     - whole run on fdb_bank 7, commit ``55a3a90``
     - SIGNOFF PASS, 29 checks
   * - fdb_tree
     - whole run on fdb_tree 7, commit ``55a3a90``
     - SIGNOFF PASS, 29 checks
   * - crinoid_fdb
     - whole run with ``--record`` on run 27 (flow of commit ``9d17dd7``)
     - SIGNOFF OPEN (28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record)
   * - crinoid_fdb
     - whole run with ``--record`` on run 26, commit ``55a3a90``
     - SIGNOFF FAIL: 26 checks pass; electrical fails (slew 320.5 and
       320.1 ps against 320 ps on two pins), and so does levels, because the
       partitions' own reports then predated the top RTL of ``d898268``;
       slack is open on its pending row

The partitions' ``--release`` runs on commit ``da1c747`` passed 29 checks
each. The top's ``--release`` run was not made: its slack item is open, so
its release bars fail by definition, and a whole top run takes about an
hour.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 27
   * - ``make scan-shift``
     - PASS: all 13 chains shift (bank 4, tree 4, top 5), 22,860 of 22,860
       scan flops of the top's four long chains traced, 277 lock-up latches
   * - ``scripts/check_top.tcl`` on the final database
     - PASS: outline 463.104 x 289.440 um on the grid, keep-out, channels
       10.80 to 10.87 um, pins, layers, chains
   * - ``make four-state``
     - PASS, and its self-test fails on its bad case as it should (on the
       RTL of ``d898268``)
   * - ``make flat-timing``
     - FAIL: setup -12.8 ps at SS in ``func`` (5 endpoints, TNS -22.2 ps),
       on the top's input ``res_ready`` into ``u_egress.cnt_res_out``; hold
       met at +4.1 ps at FF, every partition port group met, ``shift`` met.
       It rests on a typical-only SRAM model
   * - ``make check-vt-share``
     - PASS: SLVT is 6.2% of 144,656 cells (at most 28%)
   * - ``make handoff``
     - PASS: 35 files (710 MB) in ``build/handoff``, every view read back by
       its tool (LEF and Liberty pins against the netlists, GDS cell names,
       SPEF annotation in OpenSTA, constraints, budget record, flat timing
       of the same sign-off files)
   * - ``make eco-selftest``
     - PASS, 6 of 6 (the stage keeps 413 of 417 untouched wires on gcd,
       and its bad cases fail)

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Top setup (pending, seven attempts)
     - -4.3 ps at SS on one endpoint, ``res_ready`` into
       ``u_egress.cnt_res_out``
     - the input budget is referred to a port register clocked 111 ps
       later than the capturing counter at SS; the clock tree's spread
       between its gated and free branches
   * - Flat timing (pending, four attempts)
     - setup -12.8 ps at SS on the same path (5 endpoints); hold met
     - as above
   * - SRAM timing and power
     - every SRAM figure
     - a typical-only model derated by 10%, so those figures are estimates

What was not run
~~~~~~~~~~~~~~~~

- ``make signoff`` and ``make handoff`` were not run from a clean checkout
  of the release commit. A full rebuild takes most of a day on this machine
  (the top's detailed route alone took 3 h 22 min on shared cores). Run 26
  was built stage by stage and run 27 from its routed database. Every stage
  is pinned to a thread count so that a rebuild should repeat it, but a
  repeat has not been checked.
- The top's ``--release`` run, as above.
- The DRC deck ran on 273 of the top's 1,363 windows, as the sign-off
  command draws them.
