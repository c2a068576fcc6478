# Crinoid-FDB

Crinoid-FDB is the learning and forwarding unit of a campus and metro switch
ASIC that bridges customer traffic over a shortest-path-bridging backbone
(SPBM). Every clock it takes one descriptor from the parser, looks up the
customer destination address in a hashed 8-way customer table, learns the
source address, resolves the result through the service, next-hop and bridge
address tables, and hands the result to the traffic manager. It is built in
ASAP7 for 1.0 GHz at the slow corner, as a top level (`crinoid_fdb`) with four
copies of a bank partition (`fdb_bank`, `u_bank0` to `u_bank3`) and one tree
partition (`fdb_tree`, `u_tree`), 52 SRAMs in all.

![Top level routed on the partitions' views, signal wires shown (run crinoid_fdb 26, commit `da1c747`)](doc/images/crinoid_fdb_final.png)

The design is **not signed off**. Both partitions are: their whole `signoff`
runs give SIGNOFF PASS (fdb_bank 7 and fdb_tree 7 on commit `92e2d1d`,
recorded in `runs/signoff.csv`), and so do their `--release` runs on commit
`e107f50` and again on commit `da1c747` (29 checks passed at each level),
whose testbench includes the top's new access copies. The top's latest whole sign-off run is on crinoid_fdb 24, built
by the flow of commit `40a195d`. That run adds a repeater island in the
middle of the channel between u_bank1 and u_bank3. Its verdict is SIGNOFF
FAIL, and it passes function, coverage, mutants, equivalence, DRC, LVS,
routing, power and IR (VDD 1.63%, VSS 1.91%). Hold is met (+1.2 ps at FF),
and so are slew and clocks: port-register skew is 23.4 ps and clock-pin slew
43.0 ps at TT. Those two checks failed the run only on their stale pending
rows, which are now removed.

Two checks stay open on run 24:

- slack: setup is -65.3 ps at SS on 59 endpoints. It has six attempts
  (runs 20 to 24, and run 26 to global route), each with its cause, in
  `signoff/pending`.
- crossings: the chain stage ended chain 4 on the ack synchronizer's first
  stage. Commit `3bb7484` corrects the stage, and sign-off's crossings check
  passes on the global-route database of run 25, which reran the stages
  from the chains on. Its detailed route was stopped at 8 violations to give
  run 26 the cores.

Run 26 (`runs/top_route_6.rst`) carries the corrected chain stage and two
fixes of run 24's paths. The register access's captured write flag, index
and data now exist in four copies, one beside each unit that decodes them
(RTL commit `d898268`, review row R24), and the placement holds the clk
reset's driving inverter on its synchronizer (commit `da1c747`). Its
placement meets setup (+0.5 ps against -43.0 ps in run 24), and its global
route reads -7.7 ps at SS with no overflow. It routed to 0 violations, and
the final stage's extraction reads setup -27.6 ps at SS (run 24: -65.3 ps),
mostly on the output buffer's read, and hold -8.7 ps at FF. It has no
sign-off run yet.

Flat timing of run 24, which rests on a typical-only SRAM model, misses
setup by 65.3 ps and hold by 7.4 ps, and it misses the reset into the
banks' `reset_n` registers by up to 42.3 ps (`runs/flat_timing.rst`). The
record of run 24 is `runs/top_route_5.rst`. The RTL is frozen as of commit
`ce51795`, with three changes since: the read stations (`fe0ffad`), the
command issue station (`5f97500`) and the access copies (`d898268`). The
table gives each target against the latest figure, with the run and commit
that made it.

Release 1.0 is not made. The top is not signed off, and no routed top has
both the crossings fix and a sign-off run. `make handoff` builds and reads
back every view of run 24 (see the integration notes).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, descriptors per 1,000 cycles | at least 998 | 1000.0 | signoff bench, fdb_tree 6 sign-off run, `55381a6` |
| Latency, descriptor to result | at most 18 cycles | 14 (every descriptor) | signoff bench, fdb_tree 6 sign-off run, `55381a6` |
| Bank setup and hold, routed | met | +78.4 ps, +4.1 ps, both modes, SS and FF | fdb_bank 6 sign-off run, PASS, `55381a6` |
| Tree setup and hold, routed | met | +69.2 ps, +10.6 ps, both modes, SS and FF | fdb_tree 6 sign-off run, PASS, `55381a6` |
| Top setup and hold, routed | met | setup -65.3 ps at SS (59 endpoints): not met; hold +1.2 ps at FF: met; run 23: -207.1 and -31.7 ps; run 26, final stage's extraction: -27.6 and -8.7 ps (no sign-off run) | crinoid_fdb 24 whole sign-off run, `40a195d`; crinoid_fdb 26, `da1c747` |
| Slew, top | at most 320 ps | 308.6 ps at SS, 0 pins over; run 23: 631 ps on 83 pins | crinoid_fdb 24 sign-off run (electrical), `40a195d` |
| Flat timing across the levels | met | setup -65.3 ps (func, SS, top's own logic), hold -7.4 ps (func, FF, behind u_bank0's `evt_`): not met; banks' `reset_n` -42.3 ps; shift met; tree met | `make flat-timing` on crinoid_fdb 24, `40a195d` |
| Port-register skew, top | within 50 ps | 23.4 ps at SS, 26.2 at TT and FF, 0 of 305 over | crinoid_fdb 24 sign-off run (clocks), `40a195d` |
| Port-register skew, partitions | within 50 ps | bank 22.5 ps, tree 15.2 ps | fdb_bank 6, fdb_tree 6 sign-off runs, `55381a6` |
| Clock-pin slew at TT | at most 60 ps | bank 52.4 ps, tree 27.1 ps; top 43.0 ps (0 of 8,137 pins over) | sign-off runs, `55381a6`; crinoid_fdb 24, `40a195d` |
| IR drop, partitions fed at the top's vias | 1% | bank 0.42%, tree 0.63% | fdb_bank 6, fdb_tree 6 sign-off runs, `55381a6` |
| IR drop, top fed at the bumps | 2% | VDD 1.63%, VSS 1.91% | crinoid_fdb 24 sign-off run, `40a195d` |
| SLVT share of all cells | at most 28% | 6.4% of 144,360 cells | `make check-vt-share` on crinoid_fdb 24, `40a195d` |
| Bank utilization at freeze | 54% | 54.0% placed; 57.8% routed | `runs/bank_place_1.rst`; fdb_bank 6 |
| Tree utilization at freeze | 52% | 52.0% placed; 53.0% routed | `runs/tree_place_1.rst`; fdb_tree 6 |
| Top outline | 1.6:1 on the row and site grid | 463.104 x 289.440 um, n = 1072 | `make check-top` on the final database of crinoid_fdb 24, `40a195d` |
| Die area | top at most 134,041 um2, bank 18,569, tree 30,483 | 134,040.8, 18,568.4 and 30,482.2 um2 | crinoid_fdb 24; fdb_bank 6, fdb_tree 6 |
| Plain channels between partitions | at most 12 um | 10.80 and 10.87 um | `make check-top` on crinoid_fdb 24 |
| PLL keep-out | 40 x 40 um, south-east | 40 x 40 um at (423.104, 0) | `make check-top` on crinoid_fdb 24 |
| Partition DRC, LVS, routing | clean | 0 markers beyond the stock rules, LVS pass, 0 router violations | fdb_bank 6, fdb_tree 6 sign-off runs |
| Top DRC, LVS | clean | DRC pass, LVS pass | crinoid_fdb 24 sign-off run, `40a195d` |
| Clock-domain crossings, top | pass | fail: chain 4 ends on the ack synchronizer's first stage; fixed in the flow by `3bb7484` (crossings passes on its chain-stage database), not yet routed | crinoid_fdb 24 sign-off run (crossings), `40a195d` |
| Global route, top | no overflow | 0 gcells over | crinoid_fdb 24, `40a195d` |
| Detailed route, top | 0 violations | 0 violations, 0 antenna violations | crinoid_fdb 24, `40a195d` |
| Scan shift, every chain | passes | 13 chains pass on the final netlists, 307 lock-up latches | `make scan-shift` on crinoid_fdb 24 |
| Power | reported | bank 44.8 mW, tree 57.9 mW, top 256.9 mW (TT, workload) | fdb_bank 6, fdb_tree 6, crinoid_fdb 24 sign-off runs |
| Mutants | 85% of 30, 70% of 20 | bank 93.3% and 95.0%, tree 100% and 90.0% | fdb_bank 6, fdb_tree 6 sign-off runs |
| Coverage, lines and branches | 90% | 100% and 100% at every level | signoff coverage, CI |
| Cells | bank about 22,000, tree about 19,000, top about 21,700 | bank 17,225 synthesized, 23,954 routed; tree 9,804 and 13,795; top 21,698 synthesized, 34,749 routed | synthesis; fdb_bank 6, fdb_tree 6, crinoid_fdb 24 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs a level off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), OpenSTA (`sta`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and for `make model`
the Debian package `rumur`.

## Use

The test command, which CI runs on every landing:

    make test

It runs the testbench, its mutants and coverage, the four-state reset
simulation, the bank, tree and top flows through placement with their
floorplan and scan target checks (the top on budget abstracts of the
partitions, in `build/crinoid_fdb_budget`), and `signoff run --early` on
every level. The function checks, the partitions and the top run as three
lanes side by side, each step with its log in `build/ci/`. A dry run from a
clean clone of commit `3bb7484` with an empty HOME took 16 minutes (12 steps
passed, 0 failed). A dry run of commit `da1c747` passed the same 12 steps in
44 minutes, run at low priority beside a detailed route on twelve threads,
so its time is not the uncontended one. The top lane is the longest (16 minutes: its placement
runs the global placer twice, since the command engine's data side is placed
by the tree and the rest placed again around it). Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make coverage` | the testbench runs, or their coverage, through `signoff` |
| `make model` | the two Murphi models (outside CI) |
| `make bank-gds`, `tree-gds`, `bank-views`, `tree-views` | a partition to GDS, and its LEF and per-corner Liberty |
| `make bank-signoff`, `tree-signoff`, `top-signoff` | a whole sign-off run of a level |
| `make top-gds` | the top on the routed partitions' views, to GDS |
| `make top-eco` | a timing ECO on the routed top, beside the flow (`make eco-selftest` runs it on a routed test design) |
| `make handoff` | the hand-off views of every level, read back by their tools, into `build/handoff` |
| `make handshake-sweep` | the register handshake under `hresetn` at many clock phases |
| `make top-picture-final` | the routed layout picture |
| `make top-sources` | the IR feed points of every level, written into `signoff/` |
| `make bank-check`, `tree-check`, `check-top` | the floorplan, pin, layer and scan checks on a placed level |
| `make scan-shift` | the scan shift simulation of every chain of every level |
| `make flat-timing` | flat timing of the routed assembly in both modes at SS and FF |
| `make check-vt-share` | the SLVT share of all cells |
| `make four-state` | the four-state reset simulation in Icarus |

Each own check has a selftest that must see it fail on the bad inputs in
`tests/cases/` (`make check-top-selftest`, `scan-shift-selftest`,
`flat-timing-selftest`, `check-vt-share-selftest`, `handoff-selftest`,
`handshake-sweep-selftest`, `eco-selftest`).

Every stage is redone when the content of its inputs changes. Build results go
to `build/`, which may be a link to a folder outside the checkout. A full
rebuild from a clean checkout takes hours: the partitions' detailed routes
take about 30 and 90 minutes, the top's over an hour on twelve threads.

## Documents

The specification (`doc/specification.rst`) gives the function, pipeline,
floorplan, clocking, power grid and the derived sizes and budgets. The
interface document (`doc/interface.rst`) gives every port and register fully
enough to verify from. The integration notes (`doc/integration.rst`) are the
chip team's guide to the hard block. The design review table is `doc/design_review.rst`,
and `runs/` keeps the run table and a record of each run that decided
something.
