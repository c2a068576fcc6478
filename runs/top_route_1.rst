Top detailed route, GDS and first whole sign-off run
====================================================

Run: crinoid_fdb 20, from the seventh global route (``top_grt_3.rst``),
commit ``ea08dea``.

Detailed route
--------------

``make top-route`` on eight threads took 69 minutes: 14,408 violations after
the first pass, 2,322 after the second, 4 by the tenth, and 0 at the end, with
0 antenna violations (``check_antennas``; the kit's LEF has no antenna
rules). Peak memory was 12.6 GB.

Final and GDS
-------------

``make top-gds``: fillers, extraction and the merged GDS with both
partitions' layouts. The first netlist written from it declared a wire and a
cell under one name for each of the 345 channel buffers, whose output nets
had been given the buffers' own names; yosys refused it in the sign-off run.
The final stage now renames such nets, and the global route stage names them
apart. Design area 110,751 um2 of standard cells and partitions, 83% of the
core by OpenROAD's count, which includes the partitions.

The floorplan checks (``scripts/check_top.tcl``) pass on the final database:
outline 463.104 x 289.440 um, keep-out clear of cells and of wires on M1 to M7,
channels 10.80 to 10.87 um, pins, layers and chains. The check read the
routed wires with a call that does not exist in this OpenROAD; it now reads
them shape by shape, and two new bad cases (a wire in the keep-out, a wire on
M8) fail it.

Whole sign-off run
------------------

``make top-signoff SIGNOFF_ARGS=--record``; figures from its report and
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - FAIL
     - setup -141.8 ps at SS in func (136 of 16,172 endpoints; of the 20
       worst in the final stage's report, 13 are the maintenance write data
       to the tree and 5 the access port's read data); hold -104.9 ps at FF
       (1,294 endpoints, mostly scan links between clock branches), -74.7 ps
       at SS
   * - electrical
     - FAIL
     - slew 1.023 ns at SS on the test-enable pins of the output buffer's
       clock-gate copies (292 pins over at SS), against 0.32 ns
   * - clocks
     - FAIL
     - port skew 115 ps at SS against 50 (164 of 305 port registers over);
       clock slew 71.4 ps at TT against 60 on 106 of 7,733 pins
   * - ir
     - FAIL
     - VDD 3.90% (27.3 mV, in ``u_bank3``), VSS 4.88% (34.2 mV, in
       ``u_bank2``), against 2%, static, fed at the 385 and 420 bump points
   * - lvs, routing, gatesim, equiv, rtl, crossings, power, structure,
       design, grid, placement, corners, parasitics, macros, size, sdc,
       constrained, exceptions, bench, coverage, lock
     - PASS
     - power: the top's own cells 22.1 mW at TT (summed from the power
       check's instance table), each bank counted at 44.8 mW and the tree at
       57.9 mW from their own runs
   * - drc
     - PASS
     - the deck on 273 of the die's 1,363 windows, as signoff samples them;
       121,904 markers in the 18 rules that signoff does not judge
   * - mutants, levels, goals
     - PASS
     - levels reads the partitions' SIGNOFF PASS runs
   * - faults, record
     - N/A
     - no fault is listed; record wrote 15 figures to ``runs/signoff.csv``
       (power 259.17 mW)

Verdict: SIGNOFF FAIL, 25 checks passed, failed ir, slack, clocks and
electrical, each now a row of ``signoff/pending`` with its figure. The run
took about 40 minutes, drc most of it.

Flat timing
-----------

``make flat-timing`` from the sign-off files of all three levels
(``flat_timing.rst``): setup -141.8 ps at SS and hold -114.0 ps at FF in
func. The partitions' own paths keep their margins (banks +77.6 and +7.3 ps,
tree +20.2 and +2.5 ps). The ports that miss are the top's side of them:
hold at the banks' ``rsp_*`` and ``evt_*`` outputs (-114.0 and -112.9 ps),
the tree's ``mnt_*`` outputs (-72.0 ps) and ``fres_*`` outputs (-34.0 ps),
and setup -20.3 ps at the tree's ``mnt_req_ready`` and ``rst_n``.

Scan and SLVT
-------------

``make scan-shift`` on the routed top: all five top chains shift end to end
through both partitions' chains (22,704 scan flops; chain 0 5,649 flops,
chain 4 the 99 ``hclk`` flops). ``make check-vt-share``: SLVT is 6.6% of
140,972 cells (banks counted once per copy).

ECO attempt
-----------

``make top-eco`` (``flow/top/eco.tcl``) read the routed database and its
extraction, found 987 hold endpoints at FF (its log reports 3 hold buffers inserted), and its
wire-dropping step flagged 7,404 nets but found wires on only 4 of them; the
detailed route that followed reported about one million violations at 90% of
its first pass and was stopped. A separate openroad run on the routed database found
all 34,287 routed nets still wired after ``global_route -start_incremental``,
so the wires went missing later in the stage, in the repairs or the
legalization; the cause is not found. The stage stays beside the flow, unused
by the final stage.

What the next run needs
-----------------------

- Hold: the scan links between clock branches (a chain order that follows
  the clock tree), room in the west channel's pocket for the descriptor's
  hold buffers, and a working ECO stage.
- Setup: the maintenance write data to the tree and the access port's read
  data.
- Slew: a buffer tree for the test enable of the clock-gate copies.
- Clock port skew and slew at TT.
- IR: the bump grid and the M8 and M9 straps over the banks.
