Top route 9: the clean-checkout run of bbdf347 and the ECO margin (runs 32 to 34)
==================================================================================

Run 32 is ``make signoff`` from a fresh clone of commit ``bbdf347``, with
``build/`` linked to an empty folder. That commit is release 1.2's flow with
run 31's top figures in ``runs/signoff.csv``, written by ``signoff run
signoff/crinoid_fdb.toml --record --only
bench,placement,exceptions,slack,power,size,constrained,routing`` on run
31's build (8 checks passed, 15 figures written, 7 minutes). Runs 33 and 34
are ``make signoff`` on later commits in copies of run 32's build folder, so
that only the top's ECO stage and what follows it ran again.

Run 32
------

Both partitions repeated runs 7 and 8 exactly (every figure of their
sign-off runs equal) and gave SIGNOFF PASS, 29 checks each. The top
repeated run 31 through its global route stage (global route slow WNS
-18.0 ps, 7 gcells left by the incremental route), and the detailed route
then differed from run 31's:

========  =======  =======  =======  ====  ====  ====  ====
Run       Pass 0   Pass 1   Pass 2   3     4     5     6
========  =======  =======  =======  ====  ====  ====  ====
31        14,128   2,217    1,686    50    3     3     0
32        14,259   2,334    1,489    64    3     3     0
========  =======  =======  =======  ====  ====  ====  ====

Run 32's ECO stage, at a setup margin of 10 ps, read -41.4 ps before its
repairs, repaired the command engine's key gate path to +11.0 ps on
estimated wires, and routed its 72 touched nets to 0 violations. At the
stage's own extraction the path then read -4.3 ps. ``make signoff`` was
stopped once the top was built, and in place of the top's whole sign-off
run the checks slack, electrical, clocks and parasitics ran on its final
database (17 minutes beside run 33):

::

   FAIL  slack        35 of 36 items passed, 322 s
         fail setup/func/SS: -0.004311 ns (at least 0), u_ctrl.u_access.data_index[4]$_DFF_P_/QN to u_ctrl.u_cmd.u_key_low_gate.u_icg/ENA; 1 of 16892 endpoints miss, by 0.004311 ns in all
   SIGNOFF FAIL crinoid_fdb (not signed off): 3 passed; failed: slack

Hold at FF was +5.8 ps, the worst slew 315.8 ps at SS and the port-register
skew 40.1, 42.0 and 43.1 ps at SS, TT and FF. DRC, LVS, IR, power, the
record check, flat timing and the other own checks were not run on run 32.

.. list-table:: Worst setup slack of each family at SS (sign-off timing)
   :header-rows: 1

   * - Family
     - Run 31
     - Run 32
   * - The access port's captured index into the command engine's gates
     - +1.9 ps
     - -4.3 ps
   * - The command engine's stations and results
     - +3.0 ps
     - +1.6 ps
   * - The output buffer's read pointer into ``res_data``
     - +7.4 ps
     - +13.2 ps
   * - ``res_ready`` through the pop into ``res_data``
     - +11.7 ps
     - +16.0 ps
   * - The request issue queues' read pointer into ``req_*``
     - +23.9 ps
     - +23.7 ps
   * - Writes into the request issue queues' entries
     - +10.3 ps
     - +10.6 ps

The phases of run 32, on the 15-core machine, with two trial ECO runs on 5
threads beside the bank flow and a CI dry run at low priority beside the
top's detailed route:

==========================================  =======  ================
Phase                                       Threads  Time
==========================================  =======  ================
fdb_tree, synthesis to views                8        30 min
fdb_bank, synthesis to views                7        78 min
fdb_tree whole sign-off run                 3        26.6 min
fdb_bank whole sign-off run                 3        34.7 min
top synthesis                               8        0.5 min
top floorplan to timing repair              8        17.5 min
top global route stage                      8        11.9 min
top detailed route                          12       78 min
top ECO stage                               12       16 min
top final stage and GDS                     8        3 min
==========================================  =======  ================

The top was built 3 h 24 min after the start.

Run 33
------

Commit ``17158c4`` raised the ECO stage's setup margin to 35 ps, with the
hold buffers slimmed (``runs/top_eco_1.rst``). In a copy of run 32's build,
``make signoff`` synthesized the top again (the netlist differs only in
its source path attributes, and the floorplan came out the same), and ran
the ECO stage on run 32's routed database. It slimmed 70 of 78 hold buffers,
the setup repair resized 43 cells and cloned one and read +35.0 ps, and 276
nets were routed again. At the stage's own extraction the key gate path
read -12.6 ps, worse than with 10 ps. The run was stopped after its ECO
stage, and no sign-off check ran on it.

The key gate path loses 10 to 48 ps between the repair's estimate and its
routed timing, and the loss grows with the number of nets that the repair
touches and the stage reroutes:

=====  ===========  ====================  =================  ==============
Run    Route        Margin, slimming      Repair's estimate  Routed
=====  ===========  ====================  =================  ==============
31     run 31       10 ps, none           +11.9 ps           +1.9 ps
31e    run 31       25 ps, 76 slimmed     +26.0 ps           +4.5 ps
32     run 32       10 ps, none           +11.0 ps           -4.3 ps
33     run 32       35 ps, 70 slimmed     +35.0 ps           -12.6 ps
34     run 32       25 ps, 70 slimmed     +25.1 ps           +8.2 ps
=====  ===========  ====================  =================  ==============

The routed figures of runs 31e, 32 and 34 are the ECO stage's own
extraction, which for runs 31e and 32 equalled the sign-off run's to
0.1 ps.

Run 34
------

Commit ``596dc8e`` set the margin back to 25 ps, and ``make signoff`` ran
on it in a fresh copy of run 32's build, started at 08:02 UTC. The ECO
stage slimmed 70 of 78 hold buffers, resized 17 cells (7 up, 10 in Vt), and
routed 209 touched nets to 0 violations in 1,185 s. At its own extraction
the top read setup +8.2 ps at SS (the key gate path again, then
``res_ready`` into ``res_data[69]`` at +10.5 ps) and hold +5.5 ps at FF.
Both partitions' whole sign-off runs gave SIGNOFF PASS again (29 checks
each). In place of the top's whole run, which was still running when this
record was written, signoff's slack, electrical, clocks and parasitics
checks ran on its final database and passed: setup +8.2 ps at SS, hold
+5.5 ps at FF. ``make flat-timing`` on those files and the partitions' then
failed:

::

   flat_timing: slack FAIL func/slow: setup -0.7 ps (TNS -0.7, 1 endpoints), hold 28.0 ps (TNS 0.0, 0 endpoints)

The failing path is ``res_ready`` into ``u_egress.u_out_buffer.res_data[69]``,
which the top's own timing reads at +10.5 ps. Flat timing refers the port
budget to the mean clock arrival of every register, the partitions' own
included, and reads this family about 10 ps worse than the top does
(``runs/top_eco_1.rst``). Run 34 therefore has no verdict here, and its
flat timing fails. Scan shift, the SLVT share, four-state and check-top did
not run on it.

What this leaves
----------------

No margin of the ECO stage closes the key gate path with certainty. Its
data crosses the die from the access port's registers, which launch late
behind the access data gate (739 ps at SS), while their own capture from the
AHB side keeps 522 ps to spare. The fix at the cause is to place those
registers next to the command engine, or to clock them ahead of the data
gate's branch, and it needs a placement or clock-tree run and then one
clean ``make signoff``.
