Top route 7: hand edits for res_ready in the ECO stage (runs 28a and 28)
=========================================================================

Runs 28a and 28 take run 26's routed database (``runs/top_route_6.rst``)
through the ECO stage again, with hand edits for the one path family that
run 27 left open: the top's input ``res_ready`` into the output buffer and
the result counter. The RTL, the constraints and every stage up to the
detailed route are those of run 26 (commits ``d898268`` and ``da1c747``);
only the ECO stage and its edit script changed.

The cause
---------

``res_ready`` enters on the east edge (x = 463 um). Run 27's final database
(its own extraction, SS, ``func``) showed three detours on its paths:

- The result counter's register ``u_egress.cnt_res_out`` sat at x = 165 um,
  beside the ingress credit counter that its output feeds, so its D input
  ran from its AND3 at x = 331 um through four buffers across 165 um of the
  die (wire stages of 80 and 30 ps): setup -4.7 ps (-4.3 ps at sign-off,
  -12.8 ps flat). Its output path had 575 ps of slack.
- The output buffer's first pop branch (an OR2 and an OA21 at x = 338 um)
  took ``res_ready`` 58 um west through two buffers, and sent the pop 70 um
  back east to the result registers: +1.6 ps (-6.9 ps flat, from the
  sign-off figure and the flat reference).
- Its second pop branch (a NOR2 and an AO21 beside them) did the same. It
  became the worst path once the first two were mended (+5.9 ps in run
  28a).

The side inputs of all these gates have 396 to 555 ps of slack, so the
placer's compromise cost the one critical input its detour.

The edits
---------

``flow/top/eco_edit.tcl`` makes three edits, each checked against the
connections it expects (a differing netlist stops the stage, and
``make eco-selftest`` has a case in which it does on gcd):

E1
  The counter's register moves beside its AND3, its D pin on the gate's
  output. The four buffers that carried D west now carry its output west
  to the credit counter and to the next scan flop. Its clock comes from the
  nearest leaf buffer of the same tree (``clkbuf_leaf_139_clk_regs``,
  4.7 um away, in place of leaf 96), and its scan enable from the nearest
  register's net of the ``scan_en`` buffer tree, followed through buffers to
  the port.
E2
  The first pop branch's OR2 and OA21 move beside the trunk's last buffer
  (``wire9487``), and the OR2 takes ``res_ready`` from it.
E3
  A copy of the second branch's NOR2 is placed beside the trunk and drives
  its AO21, which moves there too. The original NOR2 stays, since it also
  feeds a branch to the west.

The logic is unchanged: the edits move cells, reconnect buffered copies of
the same signals, and add one gate equal to another.

The stage applies the edits before it extracts and repairs, so that the
repairs see them. The edited nets lose their wires there, get estimated
wires after the extraction is read, and are routed again with the repairs'
nets. A first try applied the edits after the extraction: the resizer then
refused every repair on its parasitics' state (EST-0104), and the stage went
on unrepaired. It was stopped, and the stage now stops on that refusal.

Run 28a
-------

The first run with edits E1 and E2 (commit ``de8ceb8``) routed its changes
to 0 violations (620, 10, then 0 in 28 minutes; 35,799 of the untouched nets
kept their wires and 8 were rerouted). Its own extraction read setup
+5.1 ps at SS and hold +5.1 ps at FF, and ``res_ready`` into the counter
and into ``res_data[119]`` had left the worst list. It left one slew
violation: the moved register's scan enable stayed on its old net, 165 um
away, at 441 ps at SS against 320. Its final database also showed the
second pop branch as the worst ``res_ready`` path (+5.9 ps into
``res_data[98]``), which flat timing, referred to a clock about 9 ps later,
would have missed. E1's scan enable and E3 were added (commits ``6df2d86``
and ``cfb90e4``), and the stage was run again from run 26's routed
database. Run 28a's databases were not kept.

Run 28
------

The ECO stage on run 26's ``route.odb`` with E1 to E3, on twelve threads:

- Edits: 20 nets and 5 cells (the register, four pop gates, one of them
  the new copy).
- Repairs: 1 cell resized and 4 buffers added for slew, 6 cells resized for
  setup (margin 10 ps), 19 hold buffers (margin 5 ps).
- Detailed route: 711 violations after the first pass, then 8, 10 and 0, in
  22 minutes. 35,796 of the untouched nets kept their wires exactly, and 6
  were rerouted. Antennas: 0 violations.
- Whole stage: 27 minutes. The final stage and the GDS then took 4.

.. list-table::
   :header-rows: 1

   * - Final stage, func
     - Run 28
     - Run 27
   * - Setup at SS
     - +5.1 ps, TNS 0 (``u_req_xbar.g_bank[0].u_issue.req_src[9]``)
     - -4.7 ps, one endpoint
   * - Worst ``res_ready`` path at SS
     - +11.1 ps into ``res_data[33]``
     - -4.7 ps into ``u_egress.cnt_res_out``
   * - Hold at FF
     - +5.1 ps
     - +5.1 ps
   * - Slew and capacitance violations
     - 0 and 0
     - 0 and 0

Run 28's whole sign-off run (``--record``) gives SIGNOFF PASS: 29 checks
pass, and frozen, antenna, rebuilt, faults and record have nothing to
judge. Its pending row for slack was removed before the run.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 28
     - Run 27
   * - Setup at SS, ``func``
     - +5.1 ps (``u_req_xbar.g_bank[0].u_issue.req_src[9]``)
     - -4.3 ps (``res_ready`` into ``u_egress.cnt_res_out``)
   * - Hold at FF
     - +5.1 ps
     - +5.1 ps
   * - Worst slew
     - 311.8 ps at SS (``_27814_/A2``), 0 pins over 320
     - 309.9 ps
   * - Port-register skew, SS / TT / FF
     - 26.9 / 34.7 / 39.1 ps
     - 26.7 / 33.1 / 37.8 ps
   * - Clock-pin slew at TT
     - 53.0 ps
     - 53.2 ps
   * - IR, VDD / VSS
     - 1.62% / 1.91%
     - 1.62% / 1.91%
   * - Power at TT, workload
     - 257.0 mW
     - 257.0 mW
   * - Placed cells
     - 35,047
     - 35,045
   * - DRC, LVS, routing
     - pass (deck on 273 of 1,363 windows), pass, 0 violations
     - the same

Its ``--release`` run, beside it on six jobs with its own output folder,
gives SIGNOFF PASS as well: 30 checks pass, the record check among them,
against the figures that the ``--record`` run wrote.

The worst slew is a side input of the moved AO21, whose wire from its
driver grew by the move; it stays under the limit by 8.2 ps. The levels
check passes on the partitions' whole runs of commit ``55a3a90``.

Flat timing of run 28 (``make flat-timing``, on the sign-off run's files)
passes: setup +1.8 ps at SS in ``func`` on ``res_ready`` into
``u_egress.u_out_buffer.res_data[33]``, whose input budget the flat session
refers to a clock at 697.4 ps, hold +4.1 ps at FF, every partition port
group met and ``shift`` met (``runs/flat_timing.rst``). It rests on a
typical-only SRAM model.

Own checks on run 28: ``make scan-shift`` passes all 13 chains,
``scripts/check_top.tcl`` passes on the final database, ``make four-state``
passes, ``make check-vt-share`` gives 6.2% SLVT of 144,658 cells, and
``make handoff`` writes and reads back its 35 files. ``make eco-selftest``
passes 7 of 7 with the stage of commit ``cfb90e4``.

What is left
------------

- The margins are thin: +5.1 ps of setup and hold at the top, +1.8 ps of
  flat setup, and the bank's +4.1 ps of hold, which covers none of what a
  partition can read worse flat than alone.
- The edits name cells of this netlist and its routed database. A new
  synthesis or placement stops the stage at its first check, and the
  edits must then be made again for the new netlist.
- The clock tree's spread between its gated and free branches (70 to 90 ps
  of derate at SS on paths between them, ``runs/top_route_6.rst``) is
  unchanged.
