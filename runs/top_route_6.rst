Top runs 26 and 27: access copies per unit, the reset's drivers at the synchronizer, and the ECO stage
======================================================================================================

Run: crinoid_fdb 26, ``make top-grt`` and then ``make top-route`` on the
views of fdb_bank 7 and fdb_tree 7, with the RTL of commit ``d898268`` and
the flow files of commit ``da1c747``. Synthesis and every stage after it ran
again. Placement to global route ran on eight threads, the detailed route on
twelve.

Run 25's route
--------------

Run 25 (the corrected chain stage on run 24's clock tree) was routed beside
run 26's placement and global route. Both routes then shared the cores, and
run 25's stood at 8 violations in its sixth pass after 2 hours 20 minutes.
It was stopped there so that run 26's route had the machine, since run 26
carries the same chain stage. Run 25 has no routed database, and its record
stays at global route (``top_route_5.rst``).

Cause
-----

Read from run 24's sign-off paths at SS, the 59 setup misses fell into four
groups:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst
     - Cause
   * - ``access_write`` and ``access_index`` into the aging timer, the
       command engine's SRC register and its write word gates
     - -65.3 ps
     - one copy of the access's write flag, index and data served every
       unit; its shared decode gates lay by the tree, so the path crossed the
       channel out and back (about 390 ps of island buffers)
   * - the request crossbar's queue read into ``req_key``
     - -32.8 ps
     - the read select fans out over 32-load buffers, and two hold buffers
       (160 ps) sit after the select merges with the entry data
   * - the output buffer's read into ``res_data``
     - -30.4 ps
     - as above, with two hold buffers of 80 ps each
   * - the clk reset into the command engine's request gate
     - -20.9 ps
     - the inverter that drives most of the reset lay by the tree, so the
       reset went out to the tree's channel and back

Flat timing showed the reset's detour too: the path from
``u_clk_reset.u_stage2`` into ``u_bank1``'s ``reset_n`` register passes the
inverter ``_26662_`` at x = 307 um and comes back to the spine (x = 159 um)
before it reaches the bank's pin (-42.3 ps).

Every one of these paths also carries about 80 ps of clock skew against it
at SS. Launch and capture clocks part near the root (the gated branches on
one subtree, the free registers on the other), and each side has about 450
to 540 ps of its own below the split, so the 5% derate of the constraints
opens 70 to 90 ps between a late launch and an early capture (``access_write``
is clocked at 672.6 ps and ``u_age.timer[12]`` at 591.1 ps, with 17.5 ps of
reconvergence credit). The hold repair at global route, whose 8,000 buffers
sit on some of these paths (two of 80 ps each on ``res_data[45]``), most
likely answers the same spread taken the other way. This record does not
change the clock tree.

Fix
---

- RTL (commit ``d898268``): four copies of the captured write flag, index
  and write data, for the command engine's command side, its data side by the
  tree (key, write words and read word), the aging unit and the counters,
  each behind a clock gate of its own, so that synthesis keeps all four. The
  behaviour is unchanged. The bench (16 items), coverage, mutants (2 of 2),
  the four-state reset simulation and the handshake sweep with its bad case
  pass on it, and two independent readings found no fault (review row R24).
- Placement (commit ``da1c747``): the data side's copy and its gate are held
  with the data side in the tree's channel, and the reset gates with more
  than 32 loads within two levels of the synchronizer (``_27288_``, an
  OA21, and ``_27290_``, the inverter with 580 loads) are held on the
  synchronizer for the second global placement, so that the repairs build
  the reset's buffer tree from the spine.

Clock tree to global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage (func)
     - Run 26
     - Run 24
   * - Placement, setup at SS, ideal clocks
     - +0.5 ps, TNS 0
     - -43.0 ps, TNS -1,201.7 ps
   * - Clock tree
     - target 642.3 ps; 305 port registers -12.5 to +10.1 ps from the top's
       mean of 665.2 ps
     - target 641.8 ps; -11.7 to +7.5 ps from 663.5 ps
   * - Chains
     - 277 lock-up latches; hold on every scan input +9.8 ps (shift) and
       +6.5 ps (func) at FF
     - 307 latches; +9.8 and +2.7 ps
   * - Repair
     - setup +22.3 ps; hold -2.1 ps at FF, 563 hold cells
     - -9.7 ps; -1.3 ps, 497 hold cells
   * - Global route, before repair
     - -58.6 ps, TNS -175.1 ps; hold -21.2 ps
     - -47.7 ps, TNS -1,093.5 ps; -31.3 ps
   * - Global route (0 gcells over)
     - -7.7 ps, TNS -25.9 ps; hold +14.9 ps; 8,093 hold cells added
       (8,656 in all)
     - -25.1 ps, TNS -344.9 ps; +19.6 ps; 8,066 added (8,563 in all)

The access and reset paths left the worst list. The worst path at global
route is the output buffer's read (``read_pointer[4]`` to
``res_data[49]``), whose select reaches its 20 entries through a BUFx2 with
32 loads at 195 ps of slew and a hold buffer of 83 ps.

Detailed route
--------------

``make top-route`` on twelve threads, shared for its first 26 minutes with
run 25's route, and later with a CI dry run and the partitions' release
runs: 14,087 violations after the first pass, then 2,165, 1,442, 77,
34 and 21. It then held 20 violations for several stubborn-tiles passes
and 6 for several guides-tiles passes, and ended at 0 violations and 0
antenna violations after 3 hours 22 minutes. Most of the late markers lay
at x 119 to 138 um, y 143 to 145 um, at the mouth of the west bank channel:
metal spacing and shorts between the request crossbar's queue gate clones
and their neighbours (21 markers in the fifth pass's report).

``make top-gds`` then built the final database and the GDS. The final
stage's own extraction (which equalled sign-off's on run 24) reads:

.. list-table::
   :header-rows: 1

   * - Final stage, func
     - Run 26
     - Run 24
   * - Setup at SS
     - -27.6 ps, TNS -177.5 ps
     - -65.3 ps
   * - Hold at FF
     - -8.7 ps, TNS -17.9 ps
     - +1.2 ps

Most setup misses are the output buffer's read into ``res_data`` (16 of
the 18 listed), then a request crossbar queue read (-3.0 ps). The access
and reset paths are gone. Hold now misses at FF by 8.7 ps.

Sign-off run
------------

``signoff run signoff/crinoid_fdb.toml --record`` on run 26's final
database and GDS (commit ``55a3a90``, whose design and flow files are those
of ``da1c747``), on ten cores beside the ECO stage below. Its verdict is
SIGNOFF FAIL: 26 checks passed, electrical and levels failed, and slack is
open on its pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 26
     - Run 24
   * - slack (open)
     - setup -27.6 ps at SS (func; 19 of 16,742 endpoints, TNS -177.7 ps);
       hold -8.7 ps at FF (func and shift; 7 endpoints, TNS -17.9 ps)
     - -65.3 ps (59 endpoints); +1.2 ps
   * - electrical (fail)
     - slew 320.5 and 320.1 ps at SS on ``_25108_/A2`` and ``_25165_/A2``
       (at most 320 ps), in func and shift; capacitance met
     - met, 308.6 ps
   * - levels (fail)
     - the partitions' sign-off reports in ``build/signoff`` predate the
       top's RTL of commit ``d898268``, which their testbench includes;
       their ``--release`` runs on ``da1c747`` passed, but in folders of
       their own
     - passed
   * - crossings
     - pass (7 of 7): the chain stage's fix of commit ``3bb7484`` holds on
       a routed top
     - fail, chain 4 ended on the ack synchronizer's first stage
   * - clocks
     - pass; port-register skew 26.7 ps at SS, 33.3 ps at TT and 37.9 ps
       at FF (at most 50 ps, 0 of 305 over); clock-pin slew 52.7 ps at TT
       (0 of 8,166 pins over 60 ps)
     - pass; 23.4 ps at SS, 43.0 ps
   * - ir
     - pass; VDD 1.62%, VSS 1.91% (at most 2%), both in u_bank3
     - 1.63%, 1.91%
   * - power
     - 257.0 mW at TT on the workload
     - 256.9 mW
   * - drc, lvs, routing
     - pass; the deck ran on 273 of the die's 1,363 windows (2 h 13 min on
       a loaded machine); 0 opens, 0 shorts, 0 router violations
     - pass
   * - bench, coverage, mutants, equiv, gatesim, design, structure,
       placement, grid, parasitics, corners, exceptions, constrained, sdc,
       macros, rtl, power, lock, size, goals
     - pass
     - pass

Own checks on run 26's final database: ``make scan-shift`` passes on all
13 chains (the top's four long chains with 53, 58, 86 and 80 lock-up
latches, 22,860 of 22,860 scan flops on chains), and ``scripts/check_top.tcl``
passes (outline, keep-out, channels 10.80 to 10.87 um, pins, layers,
chains).

ECO stage
---------

The ECO stage (``flow/top/eco.tcl``) ran on run 26's routed database on
twelve threads. It now takes margins over its own extraction, 10 ps for
setup and 5 ps for hold (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``).

- Its extraction before repair read exactly what sign-off read: setup
  -27.6 ps at SS (TNS -177.5 ps), hold -8.7 ps at FF, and two slew
  violations.
- The repairs: two buffers on the one net over the slew limit, ten cells
  resized (five up, five to a faster Vt), one cloned and one pin swap for
  setup, and 19 hold buffers (HB4xp67). With estimated wires on the 68
  touched nets, setup read +10.3 ps at SS and hold +5.2 ps at FF.
- No cell moved, 46 nets lost their wires, and the other 35,809 kept
  theirs.

The first run's detailed route did not converge. Its first pass, over the
whole die, ended at 1,506 violations: 386 M1 and 707 M2 metal-spacing
markers, the rest shorts and end-of-line markers on M2 to M4. The second
pass ended at 1,089. In the third pass the router stopped on DRT-1231, a
pin without an access point (``u_ctrl.u_counters.count_low[30]``'s D, on a
net the ECO did not touch), and the stage dropped that net's wire and
routed again. That round's first pass ended at 2,599: M1 spacing went from
386 to 772 and M2 from 707 to 1,403, while the other kinds stayed where
they were. The run was stopped after 2 hours 50 minutes.

Cause: a detailed route of ORFS's routed gcd with nothing changed gives 4
M1 spacing markers, all at the pins of the clock net ``clknet_0_clk``,
which carries the tree's non-default rule (double spacing). With that rule
taken off the two clock nets first, the same route gives 0. Read back from
the database, a wire with a non-default rule has lost its taper at the
pins, so the router marks those pins again on each first pass. The top
has 324 such nets.

Fix: the stage takes the non-default rule off every untouched net while
the router runs, and gives it back afterwards. The touched nets keep
theirs. On gcd the first pass then gave 23 violations in place of 27 and
the self-test passed (6 of 6). On the top the first pass gave 395
violations (no M1 spacing marker, 12 on M2), then 2, 5 and 0, in 28
minutes. That run then stopped on a Tcl parse error, because its script
file was edited while it ran, and wrote no database. It was run again from
a copy of the same file, as run 27 below.

Run 27: the ECO stage in the flow
---------------------------------

Run 27 is run 26's routed database through the ECO stage, which now sits
in the flow between the detailed route and the final stage. The final
stage reads its database, and ``make top-gds`` builds through it. Run 27
ran the stage on twelve threads, with the rest of the machine free, then
the final stage and the GDS.

- Repairs: as above (22 new cells, 10 resized, 1 cloned), since the stage
  repeats exactly.
- Detailed route: 395 violations after the first pass, then 2, 5 and 0,
  in 25 minutes. 35,807 of the 35,809 untouched nets kept their wires
  exactly, and two (``net7824``, ``net12390``) were rerouted.
- Antennas: 0 violations.
- Whole stage: 31.5 minutes.

.. list-table::
   :header-rows: 1

   * - Final stage, func
     - Run 27
     - Run 26
   * - Setup at SS
     - -4.7 ps, TNS -4.7 ps, one endpoint
     - -27.6 ps, TNS -177.5 ps
   * - Hold at FF
     - +5.1 ps
     - -8.7 ps
   * - Slew and capacitance violations
     - 0 and 0
     - 2 and 0

The one setup miss left is the input ``res_ready`` into
``u_egress.cnt_res_out``. Before the ECO it missed by 1.4 ps. With its
estimated wires the ECO's repair read it as met, but the routed wires put
it 4.7 ps short. Its input budget is referred to a port register's clock
at 688.6 ps, while the capturing register is clocked at 577.4 ps (SS), so
the path carries the clock tree's spread between branches described
above.

Run 27's whole sign-off run (``--record``) gives SIGNOFF OPEN: 28 checks
pass, and slack is open on its pending row with setup -4.3 ps at SS on the
one endpoint above (1 of 16,742). Hold is +5.1 ps at FF, the worst slew
309.9 ps at SS, port-register skew 26.7 ps at SS, clock-pin slew
53.2 ps at TT, IR 1.62% on VDD and 1.91% on VSS, and power
257.0 mW. Levels passes on the partitions' whole runs of commit
``55a3a90`` (SIGNOFF PASS, 29 checks each). Flat timing of run 27 meets hold
(+4.1 ps at FF) and every partition port, and misses setup by 12.8 ps on
the same input path (``runs/flat_timing.rst``).

Next steps
----------

- The clock tree: launch and capture part near the root with about 500 ps
  each below the split, which costs 70 to 90 ps of derate on every path
  between the gated and the free registers. A tree whose gated and free
  branches share the trunk further down would give back most of it, and
  the hold repair would need fewer buffers.
- The output buffer's read select (20 entries of 128 bits) fans out through
  32-load buffers. It is the worst path left at global route.
