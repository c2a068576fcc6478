Top run 22: reset cuts, issue station, routed to zero
======================================================

Run: crinoid_fdb 22, ``make top-grt`` and then ``make top-gds`` from
synthesis on the views of fdb_bank 6 and fdb_tree 6. Synthesis to global
route used the flow files of commit ``57d1078`` (8 threads); the detailed
route (12 threads), the ECO stage (4 threads) and the final stage used those
of ``aaed6e5``. Against run 21 it brings:

- the top constraints' cut of the reset through each partition's ``rst_n``
  pin to its outputs, and from the reset synchronizer to ``desc_ready`` and
  ``res_valid`` (the four-state reset simulation checks the ground of the
  second);
- the command engine's issue station (review row R23);
- north-edge pins kept off the M5 straps, and ``hclk`` placed on its own;
- the ECO stage between the detailed route and the final stage, which also
  routes again the nets at the route's last markers.

Checked on run 21's global route before this run, the two cuts alone moved
the worst setup from -147.9 to -135.4 ps, everything left being the command
write's decode.

Synthesis to global route
-------------------------

Synthesis gives 21,703 cells. The clock tree stage puts the 305 port
registers -11.3 to +29.1 ps from the top's mean of 697.2 ps at SS (440.7 ps
at FF), and the scan order needs 278 lock-up latches, with shift hold on
every scan input met at FF (+9.6 ps).

.. list-table::
   :header-rows: 1

   * - Stage (func)
     - Setup at SS
     - Hold at FF
     - Note
   * - Clock tree, before repair
     - -113.2 ps, TNS -6,195
     - -113.9 ps
     - counters' high gate enable, ``res_ready`` to the result register
   * - Repair
     - -232.1 ps, TNS -3,394
     - -1.7 ps
     - 892 hold buffers in func, 15 in shift
   * - Global route (0 gcells over)
     - -115.6 ps, TNS -766
     - -31.1 ps
     - hold repair stopped after one buffer (RSZ-0066)
   * - Run 21 at global route
     - -147.9 ps, TNS -16,569
     - -5.0 ps
     -

The command write's decode no longer appears among the misses at global
route, and the setup TNS falls from -16,569 to -766 ps. What is left falls
in three groups:

- ``desc_data`` into ``u_ingress.station1_desc`` (-115.6 ps). The repair
  stage was stepped command by command on this run's clock tree database:
  the input buffer of ``desc_data[100]`` stays at x 3.2 um through the
  electrical and setup repair and the hold repair, and the legalization
  after the hold repair moves it to x 88.1 um. The keep-out stage leaves
  rows only within 12 um of the west pins in the bank channel (the pocket
  holds 78% cells by area), so the hold buffers that the repair adds there
  push 25 cells of the port nets 78 to 88 um east, past the trimmed rows,
  and each such path runs out and back along the channel. The hold buffers
  themselves are then 240 ps more than hold needs at FF.
- The command engine's read word into the read station ``cmd_station``
  (-84.5 ps) and the write gates of ``CMD_WDATA`` and ``CMD_KEY_HI``
  (-55.4 ps). The engine's data registers sit beside the tree's
  maintenance pins, east of ``u_bank1``, and its control in the spine, so
  these paths still cross ``u_bank1``.
- A few paths under 25 ps.

Detailed route
--------------

``make top-route`` on twelve threads: 13,987 violations after the first
pass, then 2,393, 1,548, 44, 4, 4 and 0, in about 100 minutes. No marker is
left at the north-edge pins, and the antenna check finds no violation.

ECO on the routed top
---------------------

The ECO stage ran on the routed database as the step before the final
stage. On extracted wires the routed top stood at setup -170.9 ps at SS
(TNS -3,738) and hold -52.5 ps at FF (TNS -6,257), with 125 slew
violations::

    eco: 1218 nets touched, 0 cells moved, cells added: ... HB4xp67_ASAP7_75t_L 484
    eco: wires of 671 touched nets dropped
    [ERROR DRT-1231] Pin u_egress.u_out_buffer.u_queue.g_entry\[14\].data\[97\]$_DFF_P_/SE does not have access point
    eco: no access to pins of net5455, their wires dropped, routing again

The first round stopped after its first pass (16 minutes on twelve threads)
at a pin that the new cells left without access, and the second round's
first pass grew to 9,742 violations at 80%, against 13,987 for the whole
first route. It was stopped there, so that the top could reach a sign-off
run, and the final stage reads the routed database again. The 484 hold
buffers, legalized among routed cells, leave the router nearly a full
route's work; on the flow's test design, with tens of buffers, the stage
keeps 99% of the untouched wires. The ECO on the routed top is open.

Sign-off run
------------

``signoff run signoff/crinoid_fdb.toml -j 12 --record`` on the final
database built from the clean route (files of commit ``fbfdb1f``), 65
minutes, drc most of it::

    SIGNOFF FAIL crinoid_fdb (not signed off): 24 passed; failed: ir, levels; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, crossings, design, parasitics, placement,
       corners, grid, coverage, bench, equiv, exceptions, constrained, sdc,
       rtl, macros, routing, gatesim, power (261.4 mW), mutants, lvs, drc,
       goals
     - pass
   * - levels
     - the partitions' sign-off reports predated the issue station in the
       top RTL, which their benches run through. Both were signed off
       again afterwards on that RTL and run 22's feed points (fdb_bank 7
       and fdb_tree 7, SIGNOFF PASS with the same figures); no top run has
       read them yet
   * - ir
     - VDD 1.63%, VSS 1.91% against 2%, as the grid's model of run 21
       gave; the check fails only because the pending row for IR is stale
   * - slack
     - setup -171.1 ps at SS (71 endpoints, ``desc_data`` into
       ``station1_desc``); hold -52.5 ps at FF (522 endpoints)
   * - electrical
     - slew up to 552 ps against 320 ps on 125 pins at SS: the ``test_mode``
       net (3 pins) and ``scan_en``'s branch into the west channel pocket
   * - clocks
     - one of 305 port registers 146.4 ps from the mean at SS
       (``u_ctrl.u_cmd.key_high[26]``); clock-pin slew 60.9 ps at TT on 8
       of 8,108 pins

The reset cuts hold: the exceptions check passes, and no reset path is
among the misses. The setup and hold figures equal the final stage's own.

Own checks on the same files: the scan shift simulation passes all 13
chains on the final netlists (278 lock-up latches on the top's chains); the
SLVT share is 6.7% of 138,514 cells; ``make check-top`` on the final
database passes outline, keep-out, bank orientation, channels, pins and
layers, while its chain trace, written for the placed database, stops at
the first lock-up latch and so fails there. Flat timing fails on the top's
own paths (setup -174.3 ps, hold -52.5 ps) and on hold at the partitions'
``evt_`` (-36.0 ps) and ``fres_`` (-22.9 ps) outputs (``runs/flat_timing.rst``).

Next run
--------

- Give the west channel pocket room for the port nets' hold buffers (the
  keep-out stage's ``pin_reach`` of 12 um), or keep the input buffers in
  place around each legalization, so that no port net runs out and back
  along the channel.
- Place the command engine's data registers with its control, or give its
  read word a station beside the registers that drive it, so that no
  command path crosses ``u_bank1``.
- Buffer ``test_mode`` with ``insert_buffer``, since every repair holds it
  constant, and repair ``scan_en``'s branch into the pocket.
- Repair hold at global route with room in setup, and keep the ECO for the
  last tens of endpoints, where it has been shown to route.
