Top route 10: the clean-checkout run of bb8bcc7 (run 35)
=========================================================

Run 35 is ``make signoff`` from a fresh clone of commit ``bb8bcc7``, with
``build/`` linked to an empty folder, started at 17:44 UTC on an otherwise
idle 15-core machine (a CI dry run ran at low priority beside the partition
flows for 23 minutes). It is the first ``make signoff`` that takes each
level's verdict from the word of that level's SIGNOFF line (commit
``96951cf``), and its flow is run 34's: the ECO stage slims hold buffers
and repairs setup to 25 ps. ``signoff/pending`` held only the project's own
row for flat timing.

Verdicts
--------

``build/signoff_verdicts/times.txt`` gives each level's SIGNOFF line beside
the verdict recorded for it, and the target's last line follows it:

::

   signoff: started 2026-12-28T17:44:27Z
   signoff: fdb_tree built 2026-12-28T18:10:49Z
   signoff: fdb_tree sign-off run: SIGNOFF PASS fdb_tree: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: fdb_tree sign-off run recorded PASS (exit 0), 1706 s
   signoff: fdb_bank built 2026-12-28T18:55:13Z
   signoff: fdb_bank sign-off run: SIGNOFF PASS fdb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: fdb_bank sign-off run recorded PASS (exit 0), 1619 s
   signoff: crinoid_fdb built 2026-12-28T21:02:28Z
   signoff: crinoid_fdb sign-off run: SIGNOFF PASS crinoid_fdb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: crinoid_fdb sign-off run recorded PASS (exit 0), 2976 s
   signoff: make scan-shift 
   signoff: scan-shift PASS, 196 s
   signoff: make flat-timing 
   signoff: flat-timing FAIL, 126 s
   signoff: make check-vt-share 
   signoff: check-vt-share PASS, 1 s
   signoff: make four-state 
   signoff: four-state PASS, 2 s
   signoff: make check-top TOP_CHECK_ODB=build/crinoid_fdb/final.odb
   signoff: check-top PASS, 22 s
   signoff: ended 2026-12-28T21:57:51Z
   signoff: failed: flat-timing (FAIL)

The partitions
--------------

Both partitions repeated runs 7 and 8 exactly: every figure of their
sign-off runs equals ``runs/signoff.csv`` to its rounding (setup +78.4 and
+69.2 ps at SS, hold +4.1 and +10.6 ps at FF, wire 175,288 and 187,672 um).

The top
-------

The top repeated runs 31 and 32 through its global route stage (global route
slow WNS -18.0 ps on ``u_egress.u_out_buffer.res_data[35]``). The detailed
route differed again:

========  =======  =======  =======  ====  ====  ====  ====
Run       Pass 0   Pass 1   Pass 2   3     4     5     6
========  =======  =======  =======  ====  ====  ====  ====
31        14,128   2,217    1,686    50    3     3     0
32        14,259   2,334    1,489    64    3     3     0
35        14,429   2,227    1,615    63    14    8     0
========  =======  =======  =======  ====  ====  ====  ====

The ECO stage slimmed hold buffers, added 5 BUFx6f, 2 BUFx12f and 3 HB4xp67,
touched 229 nets and routed them to 0 violations (889 s of detailed route,
1,085 s in all). At its own extraction the top read setup +5.1 ps at SS on
the key gate path (``u_ctrl.u_access.data_index`` into
``u_ctrl.u_cmd.u_key_low_gate``'s enable), then +10.1 ps on ``res_ready``
into ``u_egress.u_out_buffer.res_data[69]``, and hold +5.9 ps at FF on
``u_req_xbar.g_bank[2].u_issue.req_key[27]``.

The top's whole sign-off run gave SIGNOFF PASS with 30 checks (not
applicable: frozen, antenna, rebuilt, faults), its record check among them
against run 31's figures in ``runs/signoff.csv``. Setup +5.1 ps at SS in
``func``, hold +5.9 ps at FF, worst slew 317.6 ps at SS, port-register skew
40.9, 42.7 and 43.7 ps at SS, TT and FF, clock-pin slew 50.0 ps at TT, IR
drop 1.65% (VDD) and 1.91% (VSS), DRC (258 rules of the deck) and LVS pass,
power 253.5 mW, wire 387,808 um.

Flat timing
-----------

``make flat-timing`` on run 35's sign-off files failed:

::

   flat_timing: slack FAIL func/slow: setup -3.8 ps (TNS -7.1, 2 endpoints), hold 32.1 ps (TNS 0.0, 0 endpoints)

The failing endpoints are ``res_ready`` into
``u_egress.u_out_buffer.res_data[69]`` and ``res_data[70]``, which the top's
own timing reads at +10.1 and +10.5 ps. Every other level and session meets
(the banks' ``reset_n`` +14.5 ps at the least, the tree +69.3 ps, hold
+4.1 ps at FF in ``u_bank*/g_key[6]``'s SRAM input, ``shift`` met at both
corners), and every partition port group meets. Flat timing refers the port
budgets to the mean clock arrival of every register, the partitions' own
included, and so reads the ``res_ready`` family 10 to 14 ps worse than the
top does: +10.1 became -3.8 ps here, +10.5 became -0.7 ps in run 34.

The other own checks passed: scan shift on all 13 chains of the final
netlists (196 s), SLVT share 6.2% of 143,099 cells, four-state, and
check-top on the final database (outline 463.104 x 289.440 um, channels
10.80 and 10.87 um, keep-out 40 x 40 um at (423.104, 0), 263 lock-up
latches). ``make signoff`` ended ``signoff: failed: flat-timing (FAIL)`` and
exited non-zero, 4 h 13 min after its start.

Hand-off
--------

``make handoff`` on run 35's build, after ``make signoff``, wrote 35 files
(710 MB) into ``build/handoff`` in 448 s and printed ``handoff: PASS``: its
views were read back by their tools, its budget record agrees with the
constraints, and its flat timing files come from run 35's sign-off run.
Those files carry the flat timing FAIL above.

Phases
------

==========================================  =======  ================
Phase                                       Threads  Time
==========================================  =======  ================
fdb_tree, synthesis to views                8        26.4 min
fdb_bank, synthesis to views                7        70.8 min
fdb_tree whole sign-off run                 3        28.4 min
fdb_bank whole sign-off run                 3        27.0 min
top synthesis                               8        0.6 min
top floorplan to timing repair              8        13.6 min
top global route stage                      8        9.6 min
top detailed route                          12       83.5 min
top ECO stage                               12       18.1 min
top final stage and GDS                     8        2.6 min
top whole sign-off run                      8        49.6 min
own checks                                  1 to 4   5.8 min
==========================================  =======  ================

The top was built 3 h 18 min after the start.

What this leaves
----------------

The design is not signed off by run 35. The ``res_ready`` family into the
output buffer's ``res_data`` registers has 10 to 11 ps at the top and none
in flat timing, and the ECO stage's setup margin of 25 ps does not lift it
(it repairs by sizing alone; the paths of this family before and after its
repair were not read here). The key gate path read -40.8 ps before the ECO
stage and came out at +5.1 ps, within
the route's variation of about 10 ps seen over runs 31 to 35. Both need a
fix at the cause before the next clean run: for ``res_ready``, a top
budget that matches what flat timing reads, or a shorter path from the pin
through the pop to the data registers; for the key gate, clocking the
access port's data registers ahead of the data gate's branch.
