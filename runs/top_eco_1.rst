Top ECO 1: hold buffers slimmed on near-critical paths (run 31e)
================================================================

Run crinoid_fdb 31e is run 31's routed database (``route.odb``, commit
``56d022f``) taken again through the ECO stage that comes with this record
and through the final stage, then timed by ``signoff run --only
slack,electrical,clocks,parasitics`` and by ``make flat-timing`` with run
31's partition sign-off files. It is a trial of the stage and not a release
run. The route ahead of it is run 31's, and the stage ran on 5 threads in
place of its 12, so that it could share the machine with the release run.
The trial's copy of the stage listed the LVT hold cells by name, where the
committed one keeps each hold buffer's Vt flavor. Every hold cell of the
top is LVT (8,985 HB4xp67 of its 9,000 hold buffers in run 31), so both
choose the same cells.

The cause
---------

Run 31's top met setup at SS by +1.9 ps, and four families lay within 15 ps.
The repair stage inserts hold buffers on estimated wires, and the hold
repair chose the net next to the endpoint, which the setup path shares. A
probe of run 31's sign-off timing listed the 9,000 hold buffers with the
worst setup slack through each at SS and the worst hold slack through each
at FF. Of the 88 hold buffers within 30 ps of failing setup, most were
HB4xp67 cells that cost 74 to 96 ps at SS and kept 30 to 55 ps more hold at
FF than the 5 ps margin needs. On the output buffer's worst read path
(``read_select[17]`` to ``res_data[16]``, +7.4 ps) two of them, ``hold12263``
and ``hold12264``, took 166 ps, and the worst hold path through
``hold12263`` kept +62.6 ps at FF.

The fix
-------

The ECO stage now slims those buffers before its repairs. Each hold buffer
that a path within 30 ps of setup failure passes through, worst first,
takes the fastest of BUFx2, HB1xp67, HB2xp67 and HB3xp67 that leaves every
path through it 10 ps of hold on the stage's own extraction, or keeps its
cell. The swaps are timed on the routed wires, and the stage then reads its
extraction again, since the resizer refuses nets whose cells changed after
their parasitics were read (EST-0104, seen on the first try). The setup
repair's margin rose from 10 to 25 ps, because on run 31 the repair reached
its margin on estimated wires (+11.9 ps at the stage) and the command
engine's key gate path came out at +1.9 ps once its nets were routed.

Run 31e slimmed 76 of 88 candidates (60 to BUFx2, 7 to HB1xp67, 8 to
HB2xp67 and 1 to HB3xp67). The setup repair then resized 16 cells (7 up, 9 in Vt) and swapped
pins on 5, the hold repair added 1 buffer, 216 nets were routed again (0
violations, 1,615 s on 5 threads), 34,061 untouched nets kept their wires
and 38 were rerouted.

::

   eco_before slow: setup WNS -47.0 ps, TNS -1223.2 ps, hold WNS 33.5 ps, TNS 0.0 ps
   eco_slimmed slow: setup WNS -47.0 ps, TNS -260.2 ps, hold WNS 33.5 ps, TNS 0.0 ps
   eco slow: setup WNS 4.5 ps, TNS 0.0 ps, hold WNS 33.3 ps, TNS 0.0 ps
   eco fast: setup WNS 185.9 ps, TNS 0.0 ps, hold WNS 6.5 ps, TNS 0.0 ps

Results
-------

Worst setup slack of each family at SS in func, from the sign-off timing of
run 31 and of run 31e:

.. list-table::
   :header-rows: 1

   * - Family
     - Run 31
     - Run 31e
   * - The access port's captured index into the command engine's gates
     - +1.9 ps (``data_index[4]`` to ``u_key_low_gate``)
     - +4.5 ps (same path)
   * - The command engine's stations and results
     - +3.0 ps (``data_index[0]`` to ``cmd_station[6]``)
     - +16.7 ps (``cmd_bank_bank[0]`` to ``result[15]``)
   * - The output buffer's read pointer into ``res_data``
     - +7.4 ps (``read_select[17]`` to ``res_data[16]``)
     - +30.0 ps (``read_select[17]`` to ``res_data[40]``)
   * - ``res_ready`` through the pop into ``res_data``
     - +11.7 ps (``res_data[90]``); ``res_data[69]`` +16.5 ps
     - +10.2 ps (``res_data[69]``); ``res_data[90]`` +63.9 ps
   * - The request issue queues' read pointer into ``req_*``
     - +23.9 ps
     - +79.9 ps
   * - Writes into the request issue queues' entries
     - +10.3 ps
     - +32.4 ps

Hold at FF stayed at +6.5 ps (+6.4 ps in run 31). Slew, capacitance, the
port-register skew (41.5, 43.3 and 44.2 ps at SS, TT and FF) and the clock
checks passed as in run 31. Flat timing passed, with setup +0.0 ps at SS
(``res_ready`` into ``res_data[69]``, against +0.8 ps into ``res_data[90]``
in run 31) and hold +4.1 ps at FF.

What this does not settle
-------------------------

The top's worst path is still the command engine's key gate, and it is not
a hold buffer path. Its data crosses the die from the access port's
registers, which launch late behind the access data gate (739 ps at SS)
and have 522 ps to spare on their own capture from the AHB side. The ECO's
estimate of its resized nets was 21 ps better than their routed timing
(+26.0 ps at the repair, +4.5 ps routed). Placing those registers next to
the command engine, or launching them earlier, is the fix at its cause and
needs a placement or clock tree run.

``res_data[69]`` lost 6.3 ps against run 31 without a change on its path:
the delay of ``_25730_`` (OA211x2) rose from 70.8 to 76.8 ps at the same
load, after the stage routed nets near it again. Flat timing reads the
``res_ready`` family about 10 ps worse than the top's sign-off run, since
the flat mean clock arrival that the port budget refers to includes the
partitions' own registers (773.6 ps at SS against 763.9 ps at the top).
The ECO stage times the top alone, so it sees the family 10 ps better than
flat timing does.

Run 31e made no whole sign-off run, no DRC, LVS or IR check, and no
``make signoff``. The ECO self-test (``make eco-selftest``) passed with the
new stage, including a case that slims the hold buffers of its first run.
