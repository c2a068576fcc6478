Top run 24: a repeater island in the east bank channel
======================================================

Run: crinoid_fdb 24, ``make top-grt`` and then ``make top-route`` on the
views of fdb_bank 7 and fdb_tree 7, with the flow files of commit
``40a195d``. The settings file changed, so the floorplan, partition, pin,
keep-out, power grid and scan stages ran again too; they gave run 23's
floorplan, partitions and pins again. Placement to global route ran on eight
threads, the detailed route on twelve.

Why an island
-------------

Run 23's sign-off paths pointed at one cause. The east bank channel, between
u_bank1 and u_bank3, kept no rows, so each net between the spine and the
tree's channel was one wire of about 140 um, mostly on M4 between
neighbours at minimum spacing. Read from run 23's SS parasitics, the wire
into the lead buffer ``channel_grt_119`` is 2.4 kohm and 43 fF, 30 fF of it
to two neighbours. That one cause gave three misses:

- the lead buffers' inputs reached 631 ps of slew at SS (65 of the 83 pins
  over 320 ps);
- the command write's decode lost 146 and 236 ps on its two crossings
  (``access_index[5]`` to ``command_address[11]``, -207.1 ps);
- the clock trunk crosses the channel on two nets. One of them,
  ``wire9887`` to ``wire9869``, takes 107 ps at FF, and the capture clock
  of the worst hold path (a request crossbar queue entry, -31.7 ps) runs
  through it, while its launch clock does not cross. Hold there moved by
  40 ps from global route to sign-off.

The keep-out stage now keeps the rows of the channel's middle 30 um
(x 221.061 to 251.061 um, 32 rows) as a repeater island. A placement
blockage keeps logic out of it through global placement, and the placement
stage removes that blockage after the global placer's last pass. The
repairs' buffers on nets across the channel are then legalized into the
island. So are the clock tree's wire buffers and the channel's lead buffers,
which the lead stage now spreads over the island and not over the tree's
channel. Each half of a crossing is then about 70 um long. The clock tree
stage aims at 40 ps of clock-pin slew at SS (45 in run 23), since three
leaves came out at 63.7 ps at TT in run 23.

Placement
---------

Judged at placement with ideal clocks in ``func``: setup -43.0 ps at SS,
TNS -1,201.7 ps (run 23: -22.2 ps). The worst path is the command status
write, ``access_index[2]`` to ``op[1]``. A decode gate of the access index
(``_20499_``) lies by the tree and the next gates lie in the spine, so the
path still crosses the channel three times, now through island buffers.
Two variants were placed in a scratch folder on six threads, from this
run's scan database, and not committed:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup at SS
     - TNS
   * - Taken: run 23's placement script, with the island opened
     - -43.0 ps
     - -1,201.7 ps
   * - Only cells that feed nothing but the read word move by the tree, and
       ``op``, ``flag`` and ``way`` go with the data side
     - -57.9 ps (``bank_pending``)
     - -8,088.1 ps
   * - As above, and the 243 gates of the access decode that reach a
       register in the spine are held there through the second placement
     - -81.8 ps (``way``)
     - -66,514.6 ps

Neither variant keeps the decode on one side. In the first, the placer
still moved the shared decode gates by the tree; in the second, holding
them in place spoiled the placement around them.

Clock tree to global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage (func)
     - Setup at SS
     - Hold at FF
     - Run 23
   * - Clock tree
     - top registers' mean 663.5 ps at SS; 305 port registers -11.7 to
       +7.5 ps from it
     -
     - mean 704.1 ps; -11.8 to +9.2 ps
   * - Chains
     - 307 lock-up latches; hold on every scan input +9.8 ps (shift) and
       +2.7 ps (func) at FF
     -
     - 303 latches; +9.8 and +2.8 ps
   * - Repair
     - -9.7 ps, TNS -94.6
     - -1.3 ps; 485 hold buffers in func, 12 in shift
     - -9.8 ps; -2.9 ps; 894 and 10 buffers
   * - Global route, before repair
     - -47.7 ps, TNS -1,093.5
     - -31.3 ps, TNS -1,082.9
     - -159.8 ps, TNS -2,906; -51.5 ps, TNS -4,174
   * - Global route (0 gcells over)
     - -25.1 ps, TNS -344.9
     - +19.6 ps; 8,066 hold buffers for the 25 ps margin
     - -60.7 ps, TNS -763; +7.1 ps; 8,110 hold buffers

The hold repair at global route, with its 25 ps margin on the written
estimates, adds about 8,000 hold buffers in both runs. The counts are of
cells named by the hold repair in the global route database against the
repair stage's (8,563 against 497 here, 9,014 against 904 in run 23). Run
23's record gave 17, read from the repair's summary line, whose buffer
column does not count them all (its area column reads +0.8% in both runs).
At this margin the stage trades area
and the spine's room for hold that then holds once routed (+1.2 ps at
FF). A smaller margin, or one that applies only to paths whose clocks
cross the channel, is open for a later run.

The lead stage found 5 nets to lead at global route and none after its
repair (304 and 16 in run 23), since the repairs had already put buffers
on the island for the rest. 459 cells stand in the island at global route:
324 of them are the repairs' wire buffers, 5 are lead buffers, and 11 are
clock buffers. The global route stage took about ten minutes, against about
twenty in run 23. The worst setup path left at global route is the output
buffer's read, ``read_pointer[0]`` to ``res_data[52]``, and not a path
across the channel.

Detailed route
--------------

``make top-route`` on twelve threads: 13,123
violations after the first pass, then 1,988, 1,318, 34, 4, 4 and 0, and no
antenna violation, in 1 hour 39 minutes of routing (run 23: 2 hours 17
minutes, shared with other runs). ``make top-gds`` then built the final
database and the GDS. The final stage's own extraction read setup -65.3 ps
at SS and hold +1.2 ps at FF, the same as sign-off's below.

Whole sign-off run
------------------

``signoff run signoff/crinoid_fdb.toml -j 14 --record`` on the final
database and GDS of run 24 (49 minutes, DRC the last check to end): SIGNOFF FAIL, with
25 checks passed, slack open, and crossings, clocks and electrical failed.
Clocks and electrical failed only on their pending rows, since nothing under
them failed any more, and those rows are removed. ``runs/signoff.csv`` now
holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22 (whole run)
     - Run 23 (partial run)
     - Run 24 (whole run)
   * - slack, setup at SS
     - -171.1 ps, 71 endpoints
     - -207.1 ps, 131 endpoints
     - -65.3 ps, 59 endpoints (TNS -1,220 ps), ``access_write`` into
       ``u_age.timer[12]``; +140.0 ps at TT, +197.3 ps at FF
   * - slack, hold at FF
     - -52.5 ps, 522 endpoints
     - -31.7 ps, 970 endpoints
     - +1.2 ps, met in func and shift at every corner
   * - electrical, slew at SS
     - 125 pins over, up to 552 ps
     - 83 pins over, up to 631 ps
     - 0 pins over, worst 308.6 ps against 320
   * - clocks, port-register skew at SS
     - 146.4 ps, one of 305
     - 48.5 ps
     - 23.4 ps (clk), 16.3 ps (hclk); 26.2 ps at TT and FF
   * - clocks, clock-pin slew at TT
     - 60.9 ps, 8 pins
     - 63.7 ps, 3 pins
     - 43.0 ps, 0 of 8,137 pins over
   * - crossings
     - pass
     - not run
     - fail: chain 4 ends on the ack synchronizer's first stage
       (``u_ctrl.u_ahb.u_ack_sync.stage1`` feeds ``scan_out[4]``)
   * - IR, fed at the bumps
     - VDD 1.63%, VSS 1.91%
     - not run
     - VDD 1.63%, VSS 1.91%, both in u_bank3
   * - DRC, LVS, routing, power
     - pass
     - routing pass
     - pass; 256.9 mW at TT on the workload

The setup path left, ``access_write`` to ``u_age.timer[12]``, is the same
kind of path as run 23's, on the write side of the access port. The decode
gates that the aging, command and counter registers share
(``_31067_``, ``_31068_``) lie by the tree. The registers lie in the spine,
so the path crosses the channel out and back, now through island
buffers. It also carries a hold buffer of 79 ps and a fan-out buffer of
150 ps slew. With each crossing about half as long as before, the miss fell
from -207.1 to -65.3 ps. It does not close, because the one copy of the
decode serves both sides.

The crossings failure is a fault of the chain stage, not of the island. The
stage reads a flop's own D net to find synchronizer first stages. SDFHx1
has only QN, so an inverter stands between the two stages, and the stage
found none. It then restitched chain 4 by clock branch and ended it on the
ack synchronizer's first stage. Run 22 passed by the order its branches
happened to take; run 23's partial run did not run crossings. Commit
``3bb7484`` corrects the stage. Run on this run's clock-tree database in a
scratch folder, it finds the req, ack and ready synchronizers' first stages
and ends chain 4 on ``u_ack_sync.sync_out``. It still makes 307 lock-up
latches, and shift hold on every scan input stays at +9.8 ps at FF.
Sign-off's crossings check alone (``signoff run --only crossings``, from a
copy of the configuration outside the repository that names the chain
stage's database in place of the final one) passes on that database (7 of 7
items). On run 24's own chain-stage database it fails as on the final one.
A routed run with the corrected stage has not been made, so crossings
stays failed on run 24.

Run 25, to global route
-----------------------

With the corrected chain stage (commit ``3bb7484``), ``make top-grt`` ran
the chain, repair and global route stages again on run 24's clock-tree
database (eight threads). It was not routed, since a detailed route and a
whole sign-off run did not fit the session.

- Chains: 3 synchronizer first stages found, 307 lock-up latches, shift
  hold on every scan input +9.8 ps at FF. Chain 4 ends on
  ``u_ack_sync.sync_out``.
- Repair: as run 24 (setup -9.7 ps, hold -1.3 ps, 485 and 12 hold
  buffers).
- Global route: 0 gcells over, setup -27.1 ps at SS, hold +19.8 ps at FF,
  7,326 hold buffers at the 25 ps margin.
- Sign-off's crossings check alone, run on this global-route database
  through a copy of the configuration outside the repository: PASS, 7 of 7
  items.

Own checks on the same files
----------------------------

- Scan shift (``make scan-shift``) passes all 13 chains on the final
  netlists; the top's chains have 307 lock-up latches.
- ``make check-top`` on the final database passes outline, keep-out, bank
  orientation, channels (10.80 and 10.87 um), pins and layers. Its chain
  trace now passes through lock-up latches (commit ``3bb7484``), and chains
  pass too, where runs 22 and 23 stopped at the first latch.
- Flat timing (``make flat-timing`` on this run's sign-off files, with the
  partitions' sign-off files of fdb_bank 7 and fdb_tree 7) fails
  (``runs/flat_timing.rst``; it rests on a typical-only SRAM model). Setup
  is -65.3 ps in func at SS (63 endpoints), in the top's own logic, the same
  path as at sign-off. It also misses setup by 21.8 to 42.3 ps from the
  top's reset synchronizer into each bank's ``reset_n`` register, where
  the bank's clock arrives 77 ps before the top's; the top's sign-off run,
  which reads the banks' timing views, passes that path. Hold is -7.4 ps in
  func at FF on 4 endpoints behind u_bank0's ``evt_`` outputs (-36.0 ps in
  run 22). ``fres_`` now meets (+12.2 ps; -22.9 ps in run 22). Shift meets
  at SS and FF.
- SLVT share (``make check-vt-share``): 6.4% of 144,360 cells, against at
  most 28%.

Next run
--------

- The access port's write decode: one copy of each decode gate serves
  registers on both sides of the channel, and the placer puts it by the
  tree. Two placement variants, one of which held the shared gates in the
  spine, gave worse placements. The step left is in the RTL: a register
  station on the access strobe and index by each side, or a decode copy per
  side kept apart through synthesis. That is an architecture change, with
  an independent reading recorded in the review table.
- Rerun from the chain stage with commit ``3bb7484``, so that chain 4 ends
  off the ack synchronizer's first stage; then the crossings check passes
  or shows the next cause.
- The reset into the banks' ``reset_n`` registers in flat timing, and the
  last 7.4 ps of hold behind ``evt_``: both lie in the top's tree against
  the banks' own latency, which the clock tree stage balances only at the
  registers it reads.
