Runs
====

Each row is one run of a level's flow. WNS and TNS are setup at SS in the
``func`` mode unless the row says otherwise, hold is the worst hold slack at
FF, and area is the core. A dash means the stage was not reached or the figure
was not measured. The record of each run that decided something is named in
the last column.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - fdb_bank 1
     - placement
     - +160.5
     - 0
     - -0.5, before the tree
     - 0, separate global route
     - -
     - 17,970 um2, 54.0%
     - ``bank_place_1.rst``
   * - fdb_bank 2 (tree reset registered, assertions)
     - placement
     - +178.3
     - 0
     - -
     - -
     - -
     - 17,970 um2
     - this table
   * - fdb_tree 1
     - placement
     - +56.9
     - 0
     - -6.7, before the tree
     - -
     - -
     - 29,706 um2, 52.0%
     - ``tree_place_1.rst``
   * - fdb_tree 2 (reset registered before its fan-out)
     - placement
     - +147.6
     - 0
     - -
     - -
     - -
     - 29,706 um2
     - this table
   * - crinoid_fdb 1 to 6
     - placement, budget abstracts
     - -39.0 (run 6)
     - -3,636.7
     - -
     - -
     - -
     - 456.192 x 285.120 um
     - ``top_place_1.rst``, ``top_place_2.rst``
   * - crinoid_fdb 7
     - placement, budget abstracts
     - -1.9
     - -2.8
     - -
     - -
     - -
     - 456.192 x 285.120 um
     - ``top_place_3.rst``
   * - fdb_tree 3
     - routed, GDS, whole sign-off run
     - +118.1 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0 (router), drc pass
     - 29,706 um2
     - ``tree_route_1.rst``
   * - fdb_bank 3
     - routed, GDS, whole sign-off run
     - +77.6 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0 (router), drc pass
     - 58% utilization
     - ``bank_route_1.rst``
   * - fdb_bank 4 (bench and IR feed points updated)
     - whole sign-off run, SIGNOFF PASS
     - +77.6 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0 (router), drc pass
     - 57.7% utilization, 23,640 cells
     - ``runs/signoff.csv``
   * - fdb_tree 4 (bench and IR feed points updated)
     - whole sign-off run, SIGNOFF PASS
     - +112.0 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 0
     - 0 (router), drc pass
     - 52.8% utilization, 12,955 cells
     - ``runs/signoff.csv``
   * - crinoid_fdb 8 to 11, routed partition views
     - clock tree and repair
     - -392.9 to -45.8 (repair, func)
     - -14,371.8 to -2,268.4
     - -361 to -0.5
     - -
     - -
     - 463.104 x 289.440 um
     - ``top_cts_1.rst``
   * - crinoid_fdb 12
     - global route stopped after 30 minutes
     - -45.8 (repair, func)
     - -2,268.4
     - -0.5
     - 10,679 gcells over, 108 nets across the tree
     - -
     - 463.104 x 289.440 um
     - ``top_grt_1.rst``
   * - crinoid_fdb 13 to 16
     - global route stopped after 10 to 25 minutes
     - -159.5 to -116.1 (repair, func)
     - -5,367.0 to -655.7
     - -16.9 to -76.6
     - 2,120, 5,728, then 11,690 gcells over, bank channels and over u_bank1
     - -
     - 463.104 x 289.440 um
     - ``top_grt_2.rst``

   * - crinoid_fdb 17, branch balancing and channel buffers
     - global route, three iterations only
     - -108.1 (repair, func)
     - -
     - -4.5 (repair), 9,110 hold buffers
     - 130,305 gcells over, spine packed solid
     - -
     - 463.104 x 289.440 um
     - ``top_grt_3.rst``
   * - crinoid_fdb 18, density 0.55, routability, hold cells
     - global route stopped after 30 iterations
     - -55.3 (repair, func)
     - -4,716.1
     - -6.0 (repair), 4,800 hold buffers
     - 1,618 gcells over, west edge and three nets over u_bank1
     - -
     - 463.104 x 289.440 um
     - ``top_grt_3.rst``
   * - crinoid_fdb 19, west margin rows trimmed, clock nets led
     - global route converged (0 over); hold repair stopped (DPL-0036)
     - -107.4 (global route, func)
     - -3,818.4
     - -92.5 (global route)
     - 0
     - -
     - 463.104 x 289.440 um
     - ``top_grt_3.rst``
   * - crinoid_fdb 20, detailed route, final, GDS, whole sign-off run
     - sign-off run, FAIL (slack, electrical, clocks, ir)
     - -141.8 (sign-off)
     - -5,734
     - -104.9 (sign-off)
     - 0
     - 0 (router), drc pass (273 of 1,363 windows)
     - 463.104 x 289.440 um, 140,972 cells in all levels
     - ``top_route_1.rst``
   * - fdb_bank 5, output hold 130 ps (commit 5d16642)
     - repair, stopped at global route
     - -63.6 (repair, flow mode)
     - -
     - +17.9 (repair)
     - -
     - -
     - 4,203 hold buffers at the 20% limit
     - ``bank_route_2.rst``
   * - fdb_bank 6, output hold 80 ps (commit 483b38c)
     - routed, GDS, views, whole sign-off run, SIGNOFF PASS
     - +78.4 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0 (router), 0 beyond the stock rules
     - 57.8% utilization, 23,954 cells
     - ``bank_route_2.rst``
   * - fdb_tree 5, output hold budgets (commit 5d16642)
     - routed, GDS, views; slack and electrical checks
     - +99.5 (final, flow mode)
     - 0
     - +13.2 (final)
     - 0
     - 0 (router); slew 334 ps at FF against 320
     - -
     - ``tree_route_2.rst``
   * - fdb_tree 6, fan-out 48 (commit 42dba42)
     - routed, GDS, views, whole sign-off run, SIGNOFF PASS
     - +69.2 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0 (router), 0 beyond the stock rules
     - 53.0% utilization, 13,795 cells
     - ``tree_route_2.rst``
   * - crinoid_fdb 21, stations, clock plan, scan order, new mesh (commit 0c86ca4)
     - detailed route, stopped at 11 markers
     - -147.9 (global route, func)
     - -16,569
     - -5.0 (global route)
     - 0
     - 11 (router, when stopped)
     - 463.104 x 289.440 um, 28,656 top cells placed
     - ``top_route_2.rst``
   * - crinoid_fdb 22, reset cuts, issue station, pins off the straps (commits 57d1078, aaed6e5, fbfdb1f)
     - routed, GDS, whole sign-off run (slack, electrical, clocks fail); ECO stopped
     - -171.1 (sign-off)
     - -3,738
     - -52.5 (sign-off)
     - 0
     - 0 (router); LVS pass
     - 463.104 x 289.440 um, 28,903 top cells
     - ``top_route_3.rst``
   * - fdb_bank 7 and fdb_tree 7, sign-off again on the issue station's RTL and run 22's feed points (commit 92e2d1d)
     - whole sign-off runs, SIGNOFF PASS
     - +78.4 and +69.2 (sign-off)
     - 0
     - +4.1 and +10.6 (sign-off)
     - 0
     - 0
     - unchanged
     - ``top_route_3.rst``
   * - crinoid_fdb 23, longer west pocket, command data side by the tree, hold at global route (commits 5a5581a, e107f50)
     - routed, GDS, sign-off run of slack, clocks, electrical, placement and routing only (all three open)
     - -207.1 (sign-off)
     - -5,515
     - -31.7 (sign-off)
     - 0
     - 0 (router), 0 antenna
     - 463.104 x 289.440 um
     - ``top_route_4.rst``
   * - crinoid_fdb 24, repeater island in the east bank channel, clock slew aim of 40 ps (commit 40a195d)
     - routed, GDS, whole sign-off run (slack open; crossings fails on chain 4's end; clocks and electrical met)
     - -65.3 (sign-off); -25.1 at global route
     - -1,220
     - +1.2 (sign-off)
     - 0
     - 0 (router), 0 antenna; DRC and LVS pass
     - 463.104 x 289.440 um, 34,749 top cells
     - ``top_route_5.rst``
   * - crinoid_fdb 25, chain stage keeps synchronizer first stages off a chain's end (commit 3bb7484), from run 24's clock tree
     - global route; crossings check alone passes on its database; detailed route stopped at 8 violations in its sixth pass, to give run 26 the cores
     - -27.1 (global route, func)
     - -190.3
     - +19.8 (global route)
     - 0
     - -
     - 463.104 x 289.440 um
     - ``top_route_5.rst``
   * - crinoid_fdb 26, access copies per unit, the clk reset's drivers held at the synchronizer (commits d898268, da1c747)
     - routed (0 violations, 0 antenna), GDS, whole sign-off run (slack open; electrical fails on two pins at 320.5 and 320.1 ps; crossings passes)
     - -27.6 (sign-off); -7.7 at global route; +0.5 at placement
     - -177.7
     - -8.7 (sign-off)
     - 0
     - 0 (router), 0 antenna; DRC and LVS pass
     - 463.104 x 289.440 um, 35,023 top cells
     - ``top_route_6.rst``
   * - crinoid_fdb 27, run 26 through the ECO stage, now in the flow (non-default rules set aside while the router runs)
     - ECO routed (0 violations, 0 antenna), final stage, GDS, whole sign-off run (SIGNOFF OPEN, slack open)
     - -4.3 (sign-off); -4.7 at the ECO stage's extraction
     - -4.3
     - +5.1 (sign-off)
     - 0
     - 0 (router), 0 antenna; DRC and LVS pass
     - 463.104 x 289.440 um, 35,045 top cells
     - ``top_route_6.rst``
   * - crinoid_fdb 28a, run 26 through the ECO stage with hand edits E1 and E2 for ``res_ready`` (commit de8ceb8)
     - ECO routed (0 violations), final stage; not signed off (the moved register's scan enable at 441 ps of slew), databases not kept
     - +5.1 at the ECO stage's extraction; +5.9 on the worst ``res_ready`` path
     - 0
     - +5.1 (ECO stage)
     - 0
     - 0 (router)
     - 463.104 x 289.440 um
     - ``top_route_7.rst``
   * - crinoid_fdb 28, run 26 through the ECO stage with hand edits E1 to E3 for ``res_ready`` (commit cfb90e4)
     - ECO routed (0 violations, 0 antenna), final stage, GDS, whole sign-off run (SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, faults, record)), ``--release`` run (SIGNOFF PASS (30 passed, the record check included; not applicable: frozen, antenna, rebuilt, faults)), flat timing PASS
     - +5.1 (sign-off); +5.1 at the ECO stage's extraction
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 (router), 0 antenna; DRC and LVS pass
     - 463.104 x 289.440 um, 35,047 top cells
     - ``top_route_7.rst``
   * - crinoid_fdb 29a, trial of an earlier copy of the queue change and the first placement hold
     - global route (databases not kept)
     - -2.3 (global route); -21.6 at placement
     - -
     - -
     - 0
     - -
     - 463.104 x 289.440 um, 20,066 synthesized cells
     - ``top_route_8.rst``
   * - fdb_bank 8 and fdb_tree 8, rebuilt by ``make signoff`` from a clean clone of ``c0a2b19`` (run 30), signed off in run 31 on ``56d022f`` with their extra benches
     - routed, GDS, views, whole sign-off runs, SIGNOFF PASS (29 checks each, in both runs)
     - +78.4 and +69.2 (sign-off), equal to runs 7
     - 0
     - +4.1 and +10.6 (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - unchanged
     - ``top_route_8.rst``
   * - crinoid_fdb 30, ``make signoff`` from a clean clone of ``c0a2b19`` (one-hot queue reads, ``res_ready`` held at its pin, no hand edits)
     - global route stage stopped on GRT-0232 (three gcells one track over)
     - +14.9 at global route after setup repair; +6.7 after the tree's repair
     - 0
     - -58.7 at FF before the global route's hold repair
     - 3 gcells, 1 track each
     - -
     - 463.104 x 289.440 um, 20,290 synthesized cells
     - ``top_route_8.rst``
   * - crinoid_fdb 31, ``make signoff`` on ``56d022f`` in run 30's build (incremental routes allowed over full gcells)
     - routed (0 violations), ECO stage, GDS, whole sign-off run (SIGNOFF FAIL on record alone: 29 passed), partitions' whole runs SIGNOFF PASS
     - +1.9 (sign-off); -18.0 at global route; -47.0 at the route's own extraction
     - 0
     - +6.4 (sign-off)
     - 7 gcells left by the incremental global route, cleared by the detailed route
     - 0 (router); DRC and LVS pass
     - 463.104 x 289.440 um, 33,485 top cells
     - ``top_route_8.rst``
   * - crinoid_fdb 31e, run 31's routed database through the ECO stage with hold buffers slimmed and a setup margin of 25 ps (a trial, on 5 threads)
     - ECO stage, final stage; sign-off checks slack, electrical, clocks and parasitics only (SIGNOFF PARTIAL, 4 passed); flat timing PASS
     - +4.5 (sign-off); flat +0.0
     - 0
     - +6.5 (sign-off)
     - 0 gcells after the ECO's incremental route
     - 0 (router); DRC and LVS not run
     - 463.104 x 289.440 um
     - ``top_eco_1.rst``
   * - crinoid_fdb 32, ``make signoff`` from a clean clone of ``bbdf347`` (partitions fdb_bank 9 and fdb_tree 9, equal to runs 7 and 8, SIGNOFF PASS)
     - routed (0 violations), ECO stage, GDS; the whole sign-off run stopped, and slack, electrical, clocks and parasitics run in its place (SIGNOFF FAIL on slack)
     - -4.3 (sign-off); -41.4 at the route's own extraction
     - -4.3
     - +5.8 (sign-off)
     - 7 gcells left by the incremental global route, cleared by the detailed route
     - 0 (router); DRC and LVS not run
     - 463.104 x 289.440 um
     - ``top_route_9.rst``
   * - crinoid_fdb 33, ``make signoff`` on ``17158c4`` in a copy of run 32's build (ECO margin 35 ps, hold buffers slimmed)
     - ECO stage; stopped there
     - -12.6 at the ECO stage's own extraction
     - -12.6
     - +5.5 (ECO stage)
     - 0 gcells after the ECO's incremental route
     - 0 (router)
     - 463.104 x 289.440 um
     - ``top_route_9.rst``
   * - crinoid_fdb 34, ``make signoff`` on ``596dc8e`` in a copy of run 32's build (ECO margin 25 ps, hold buffers slimmed)
     - ECO stage, GDS; partitions' whole runs SIGNOFF PASS; top slack, electrical, clocks and parasitics pass (whole run unfinished here); flat timing FAIL
     - +8.2 (sign-off); flat -0.7
     - 0 (sign-off); flat -0.7
     - +5.5 (sign-off)
     - 0 gcells after the ECO's incremental route
     - 0 (router); DRC and LVS not finished
     - 463.104 x 289.440 um
     - ``top_route_9.rst``
   * - crinoid_fdb 35, ``make signoff`` from a clean clone of ``bb8bcc7`` (partitions equal to fdb_bank 7 and fdb_tree 7, each SIGNOFF PASS)
     - routed (0 violations), ECO stage, GDS, whole sign-off run SIGNOFF PASS (30 checks); own checks pass but flat timing, which fails
     - +5.1 (sign-off); flat -3.8
     - 0 (sign-off); flat -7.1
     - +5.9 (sign-off)
     - 0 gcells after the ECO's incremental route
     - 0 (router); DRC and LVS pass
     - 463.104 x 289.440 um
     - ``top_route_10.rst``
   * - crinoid_fdb 36, the top of ``b79ca5a`` (narrow grid straps removed) on the partitions of ``4d85257``, equal to run 35's
     - routed (0 violations), ECO stage, GDS, whole sign-off run SIGNOFF OPEN (29 checks passed; open on M3.S.2 and levels)
     - +9.6 (sign-off)
     - 0 (sign-off)
     - +6.3 (sign-off)
     - 7 gcells after the incremental route, 0 after the ECO's
     - 0 (router); own deck M3.S.2 3,051
     - 463.104 x 289.440 um
     - ``top_route_11.rst``
   * - fdb_bank 10 and fdb_tree 10, ``make signoff`` from a clean clone of ``d94bc1c`` (M3 kept 7 nm clear of the grid stacks' pads)
     - routed (0 violations each), GDS, whole sign-off runs SIGNOFF PASS (bank 29 checks; tree 28, with ``--record`` after a record miss)
     - +79.6 and +47.4
     - 0
     - +4.0 and +11.4
     - -
     - 0 (router); M3.S.2 0
     - 17,984 and 29,706 um2
     - ``top_route_11.rst``
   * - crinoid_fdb 37 and 38, the top on fdb_bank 10 and fdb_tree 10, with and without its own M3 keep-out
     - global route, stopped: overflow left after 171 and 47 extra iterations
     - -
     - -
     - -
     - not converging
     - -
     - 463.104 x 289.440 um
     - ``top_route_11.rst``
