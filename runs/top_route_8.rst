Top route 8: queue reads, res_ready at its pin, and the clean-checkout run (runs 29a and 30)
============================================================================================

Run crinoid_fdb 30 is the first ``make signoff`` from a clean clone: commit
``c0a2b19``, with ``build/`` linked to an empty folder, on the 15-core
machine. It built both partitions to GDS and their views, signed each off as
soon as it was built, and placed the top, whose global route stage then
stopped. Run 31 is ``make signoff`` on commit ``56d022f``, which mends that
stage, in run 30's build folder: every stage whose inputs kept their content
was left as run 30 built it, so the top ran again from its global route, and
every sign-off run and own check ran again. Run 29a was a trial of the top
to global route on an earlier copy of the queue change.

The cause
---------

A clean-checkout rebuild of release 1.1 (commit ``d2f2c5b``, with the flow's
hand edits) repeated runs 26 and 28 through global route, and then routed
differently. Its top sign-off run passed with setup +8.3 ps at SS, but flat
timing failed by 0.6 ps (``res_ready`` into
``u_egress.u_out_buffer.res_data[33]``). Every top path within 15 ps at SS
was a queue read into a port register:

.. list-table::
   :header-rows: 1

   * - Family
     - Worst at SS (1.1 rebuild)
     - Why it was deep
   * - The output buffer's read pointer into ``res_data``
     - +8.3 ps (``read_pointer[0]`` to ``res_data[54]``)
     - the encoded pointer was decoded ahead of the 19-entry read mux, and
       the decode fanned out over the whole 122-bit word
   * - ``res_ready`` through the pop into ``res_data``
     - +10.1 ps; -0.6 ps flat
     - ``res_ready`` arrives 500 ps into the cycle, and the count's adder sat
       after ``push`` and ``pop``. The placer pulled the pop gates 58 um
       west of the pin and the delivered-result register towards the
       counters it feeds
   * - The request issue queues' read pointer into ``req_src`` and ``req_op``
     - +11.9 ps
     - as the first family, with an 8-entry mux

Between the two routes of the same global-route database at the same thread
count, the thinnest paths moved by 2 to 3 ps (sign-off +5.1 and +8.3 ps,
flat +1.8 and -0.6 ps), so the closure had no margin over the route.

The fix
-------

RTL (commit ``8d1d951``, review row R25)
  The queue's read pointer is one-hot (``read_select``), so the head is
  selected straight from its registers. ``count_up`` and ``count_down``
  hold the count's neighbours, so ``push`` and ``pop`` only select among
  registers. Top synthesis fell from 22,069 to 20,290 cells.

Placement (commit ``22a88da``)
  After the first global placement, the stage follows ``res_ready`` through
  buffers to its first gates, and from them to the registers whose D they
  drive, and holds them at the pin for the second placement. It stops if it
  finds no register. Run 30 moved 10 gates and the register
  ``u_egress.cnt_res_out`` there.

ECO stage (commit ``91350fd``)
  The hand edits are gone. The stage repairs the routed database only, and
  its self-test keeps a bad edit as a case of its own.

Run 29a
-------

Run 29a placed and routed globally the top on an earlier copy of the RTL
change (with kept wires that synthesis undid, and without the count
registers) and the first form of the placement hold. Synthesis gave 20,066
cells. Placement read -21.6 ps at SS (TNS -8,722 ps, mostly scan enable pins
that the clock tree stage resolves), and the global route 0 overflow and
-2.3 ps, against run 26's -7.7 ps. The output buffer's read family stood at
+7.9 to +14 ps, ``res_data`` at +10.7 ps and the count at +14.9 ps, and the
request issue family had left the worst 20 paths. The worst path was a new
family, the command engine's read word wires into ``cmd_station[23]``. A
variant that moved the registers to their gates and left the gates free read
-31.2 ps at placement and was dropped. Run 29a's databases and logs were not
kept.

Run 30
------

The partitions repeat fdb_bank 7 and fdb_tree 7 exactly, as their RTL,
constraints and flow have not changed: both whole sign-off runs give SIGNOFF
PASS with 29 checks, and the tree's figures are those of
``runs/signoff.csv`` to the last digit. Top synthesis gave 20,290 cells.

.. list-table::
   :header-rows: 1

   * - Phase of run 30
     - Start
     - Time
   * - fdb_tree, synthesis to views
     - 21:45
     - 31 min (detailed route 23 min)
   * - fdb_bank, synthesis to views
     - 21:45
     - 70 min (detailed route 54 min, beside a CI dry run at low priority)
   * - top synthesis
     - 21:45
     - 0.5 min
   * - fdb_tree whole sign-off run, 3 threads
     - 22:16
     - 24.5 min, SIGNOFF PASS
   * - fdb_bank whole sign-off run, 3 threads
     - 22:56
     - 28.7 min, SIGNOFF PASS
   * - top floorplan to timing repair, 8 threads
     - 22:56
     - 16 min
   * - top global route stage
     - 23:12
     - stopped after 31 min

Placement moved 10 gates and ``u_egress.cnt_res_out`` to ``res_ready``'s
pin and read -23.9 ps at SS, on scan enable pins that the clock tree stage
resolves. After the tree and its repair, setup stood at +6.7 ps at SS
(``u_clk_reset.u_stage2`` into ``u_egress.cnt_res_out``, the clk reset's
path to the register now at the east edge) and hold at -0.6 ps at FF. At
global route, setup read -54.3 ps before repair and +14.9 ps after it
(``res_data[70]``, then the read select's own next state), and hold at FF
-58.7 ps before its repair.

The stage then stopped in its incremental route after the hold repair::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its congestion report names three gcells at x = 130 um, y = 139.6 to
151.6 um, in the channel between ``u_bank0`` and ``u_bank2``, each one track
over (capacity 25, 2 and 22). The stage's first route had fitted every net
with 15.3% of all tracks in use, and the repairs had added 10 hold buffers
and 38 slew buffers. ``make -k`` went on: the own checks that need the top
failed for want of its files, and check-top passed on the placed database,
since the loop in ``make signoff`` dropped its argument. Commit ``41f78e3``
passed that argument, and commit ``56d022f`` runs the incremental routes of
the global route and ECO stages with ``-allow_congestion`` and counts the
gcells left over for the detailed router. A first restart on ``41f78e3``,
which routed every net again after such a failure, was stopped before it
reached that point, since the router's state after its error had not been
tried.

Run 31
------

In run 31 both partitions were up to date at once (their stamps were unchanged), and
both whole sign-off runs ran again beside the top, on three threads each. The
top's global route stage repeated run 30's slacks exactly before and after
its repairs (-54.3 and +14.9 ps at SS), and its incremental route now
finished with 7 gcells over::

    grt: 7 gcells over capacity after the incremental route
    grt slow: setup WNS -18.0 ps, TNS -323.1 ps, hold WNS 43.0 ps, TNS 0.0 ps
    grt fast: setup WNS 182.7 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps

The detailed route cleared them: 14,128, 2,217, 1,686, 50, 3, 3 and 0
violations in its seven passes, 387,882 um of wire. Its own extraction read
-47.0 ps at SS over 185 endpoints, on the access port's captured index into
the command engine's key gate (``u_ctrl.u_access.data_index[4]`` to
``u_ctrl.u_cmd.u_key_low_gate.u_icg/ENA``) and on the request issue queue of
bank 3. The ECO stage resized 22 cells (15 to a faster Vt), added 4 slew and
3 hold buffers, routed its 72 touched nets to 0 violations in 14 minutes,
and left 34,207 of the untouched nets with their wires::

    eco slow: setup WNS 1.9 ps, TNS 0.0 ps, hold WNS 33.3 ps, TNS 0.0 ps
    eco fast: setup WNS 192.8 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps

Run 31's whole sign-off run of the top gives SIGNOFF FAIL on its record check
alone (29 passed). ``runs/signoff.csv`` holds release 1.1's figures, and
three of run 31's are more than 2% away::

    excepted_endpoints: fail 2567, recorded as 2419 (within 0.02)
    synth_cells: fail 20285, recorded as 22069 (within 441)
    wire_length_um: fail 3.8789e+05, recorded as 3.7304e+05 (within 7.46e+03)

Its timing is that of the final stage: setup +1.9 ps at SS on the access
port's captured index into the command engine's key gate, hold +6.4 ps at
FF. Slew is 316.6 ps at SS with no pin over, port-register skew 41.4 to
44.2 ps, IR 1.65% and 1.91%, power 253.5 mW. The partitions' whole runs in
run 31, with their extra benches, give SIGNOFF PASS with the figures of runs
7; the bank's mutants score 93.3% and 100% (95.0% in control logic by the
top-level testbench alone) and the tree's 100% and 100%.

Flat timing of run 31's sign-off files passes: setup +0.8 ps at SS in
``func`` on ``res_ready`` into ``u_egress.u_out_buffer.res_data[90]`` (+12.2 ps in the top's own run),
hold +4.1 ps at FF inside the banks, the banks' ``reset_n`` +15.7 ps,
and ``shift`` met (``runs/flat_timing.rst``). Scan shift passes all 13
chains, check-top passes on the final database with 263 lock-up latches,
the four-state simulation passes, and SLVT is 6.2% of 143,096 cells.

Path families
-------------

The worst path of each family at SS in ``func``. Before is the clean-checkout
rebuild of release 1.1 (its sign-off run, and its flat timing where named).
After is run 31's final database with the final stage's own extraction and
timing setup, queried with ``find_timing_paths`` between the named
registers.

.. list-table::
   :header-rows: 1

   * - Family
     - Before, release 1.1 rebuilt
     - After, run 31
   * - The output buffer's read pointer into ``res_data``
     - +8.3 ps (``read_pointer[0]`` to ``res_data[54]``), sign-off
     - +7.4 ps (``read_select[17]`` to ``res_data[16]``), final stage
   * - ``res_ready`` through the pop into ``res_data``
     - +10.1 ps, sign-off; -0.6 ps flat (``res_data[33]``)
     - +12.2 ps (``res_data[90]``), final stage; +0.8 ps flat
   * - The request issue queues' read pointer into ``req_src`` and ``req_op``
     - +11.9 ps, sign-off
     - +23.9 ps into ``req_key[55]`` and +89.6 ps into ``req_op[2]`` (bank 0), final stage
   * - The access port's captured index into the command engine
     - not within 15 ps
     - +1.9 ps (``data_index[4]`` to ``u_key_low_gate``'s enable) and +3.0 ps
       (``data_index[0]`` to ``cmd_station[6]``), final stage
   * - The clk reset into the delivered-result register
     - not within 15 ps
     - +32.7 ps, final stage (+6.7 ps after the tree's repair)

The before figures come from a sign-off run and the after figures from the
final stage's own extraction, which read within 1 ps of sign-off in the 1.1
rebuild (+7.6 against +8.3 ps). The one-hot read and the count registers
did not add the margin that was aimed at for the first two families. Their
paths in run 31 show why:

- ``read_select[17]`` drives the 122 mux inputs of its entry through a
  buffer tree with two BUFx2 cells at 32 loads (195 and 167 ps of slew),
  about 390 ps from the pointer to the OA222 of the mux. Two HB4xp67 hold
  buffers sit inside the mux tree after it (78 and 88 ps), placed there by
  the hold repair for the short path from the entries to ``res_data``.
- ``res_ready`` reaches its pop gates in 64 ps, and then passes three hold
  buffers (25, 76 and 56 ps) before the mux gate of ``res_data[90]``. They
  were added for the input's hold, whose external delay is short.

So both families now lose 150 to 170 ps to hold buffers on branches that the
setup path shares, and the pointer's fan-out costs what its decode cost
before. The issue queues gained 12 ps and more and are no longer near the
worst. The worst path at the top is now the access port's captured index
into the command engine, which had 15 ps or more in the 1.1 rebuild, and
which crossed the die in run 31's route (three wire buffers of 67 to 74 ps).



The route's variation
---------------------

Two measurements bound it. The clean-checkout rebuild of release 1.1
routed run 26's global-route database again at the same thread count and
got another route: 14,043, 2,040 and 1,506 violations after its first three
passes against run 26's 14,087, 2,165 and 1,442, and 2 to 3 ps moved on the
thinnest paths (sign-off +5.1 and +8.3 ps, flat +1.8 and -0.6 ps). In run
31, a second route of its own global-route database on eight threads, at
low priority beside the release route, gave 14,128, 2,217 and 1,686
violations after its first three passes, the same counts as run 31's route.
It was stopped in its fourth pass to give the sign-off run the machine, so
whether it would have ended in the same wires was not measured. The route can
therefore repeat exactly, or move the thinnest paths by 2 to 3 ps.

What is left
------------

- The margins of 15 ps at SS were not reached: setup +1.9 ps at the top's sign-off and +0.8 ps flat, hold +6.4 ps at FF (+4.1 ps flat, in the bank). The two
  queue families lose 150 to 170 ps to hold buffers on shared branches, and
  the access port's path into the command engine crosses the die.
- The global route stage now leaves full gcells to the detailed router (7
  in run 31, all cleared). The incremental route had failed on 3 gcells
  with 15% of all tracks in use.
- The clk reset's path into ``u_egress.cnt_res_out``, whose register the
  placement now holds at the east edge, was the worst path after the tree's
  repair (+6.7 ps). It ended at +32.7 ps.
- Run 31 is not one clean-checkout run: its partitions and the top up to its
  timing repair come from run 30's clean clone of ``c0a2b19``, and the rest
  from commit ``56d022f``. A clean ``make signoff`` of the release commit
  has not been run.
- Every SRAM figure rests on a typical-only model derated by 10%.
