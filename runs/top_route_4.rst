Top run 23: the west pocket, the command data side, hold at global route
========================================================================

Run: crinoid_fdb 23, ``make top-grt`` and then ``make top-route``, the final
stage and the GDS on the views of fdb_bank 7 and fdb_tree 7, from the keep-out
stage on (synthesis, abstracts, floorplan and pins are run 22's). The flow
files of commit ``5a5581a`` made the keep-out, scan, placement, clock tree,
chain and repair stages (8 threads), those of ``e107f50`` the global route
(8 threads) and the detailed route (12 threads). The placement fallback that
``e107f50`` adds for floorplans where the command data side lies elsewhere is
not taken on this floorplan (59 of 628 registers moved, as before it).
Against run 22 it brings, from that run's sign-off paths:

- the keep-out stage leaves rows 24 um into the west bank channel from the
  pins (12 um before), so the first descriptor station, its input buffers and
  its hold buffers fit in the pocket;
- the command engine's data side stays together in the tree's channel: the
  59 registers of it that global placement left in the spine, the read
  station ``cmd_station`` and 117 cells of the read word's fan-in move there,
  held, and the placer runs again around them;
- the clock tree stage aims at 45 ps of clock-pin slew at SS (50 before);
- the global route stage gives ``test_mode`` an input buffer and repairs both
  test controls with their case analysis lifted, and repairs hold with a
  25 ps margin on its own estimates, written out and read back so that each
  hold buffer does not route its nets again.

Placement
---------

Judged at placement with ideal clocks in ``func``, before the clock tree:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Run 22
     - Run 23
   * - ``cmd_station[11]``
     - +44.6 ps
     - +79.0 ps
   * - ``cmd_station[2]``
     - +8.1 ps
     - +133.8 ps
   * - ``station1_desc[20]``
     - +520.0 ps
     - +518.6 ps
   * - worst
     - +0.3 ps
     - -22.2 ps, the reset synchronizer's fan-out to the counters, which
       the later repairs close

A variant that moved only the cells of the read word's fan-in that feed
nothing else (``place_v2``, in a scratch folder, not committed) gave
+100.1 and +160.3 ps on the read station but -64.5 ps on the engine's
``flag`` and ``way`` registers, so it was not taken.

Clock tree to global route
--------------------------

The clock tree puts the 305 port registers -11.8 to +9.2 ps from the top's
mean of 704.1 ps at SS, and the chain stage needs 303 lock-up latches, with
shift and func hold on every scan input met at FF (+9.8 and +2.8 ps).

.. list-table::
   :header-rows: 1

   * - Stage (func)
     - Setup at SS
     - Hold at FF
     - Note
   * - Repair
     - -9.8 ps, TNS -9.8
     - -2.9 ps
     - 894 hold buffers in func, 10 in shift; run 22: -232.1 ps
   * - Global route, before repair
     - -159.8 ps, TNS -2,906
     - -51.5 ps, TNS -4,174
     - the command write's decode and the hold on the request crossbar's
       issue registers (the clock branches 131 ps apart at FF once the
       clock nets have global routes)
   * - Global route, after setup repair
     - +13.7 ps
     - -52.3 ps
     - 84 cells resized
   * - Global route (0 gcells over)
     - -60.7 ps, TNS -763
     - +7.1 ps
     - hold repaired with a 25 ps margin (the repair's summary line reads
       17 buffers, but 8,110 more hold buffers stand in the database than
       after the repair stage; corrected in run 24's record); setup then misses on
       ``command_address`` and on the output buffer's ``res_data``
   * - Run 22 at global route
     - -115.6 ps, TNS -766
     - -31.1 ps
     -

The first hold repair at global route ran on the live global-route
estimates, where each buffer routed its nets again: after 40 minutes no
endpoint was repaired, and it was stopped. On the written estimates it took
three minutes. The worst setup path left, ``access_index[5]`` to
``command_address[11]``, crosses u_bank1 twice: the decode sits in the spine,
the next-address logic by the tree, and a hold buffer of 95 ps at SS sits on
``access_index[5]`` itself.

Detailed route
--------------

``make top-route`` on twelve threads: 14,521 violations after the first
pass, then 2,305, 1,707, 75, 4, 3, 3 and 0, and no antenna violation, in
2 hours 17 minutes. The run shared the machine with the partitions'
``--release`` runs and, for its first hour, with a CI dry run, which was
stopped; run 22's route took about 100 minutes.

Final stage and sign-off run
----------------------------

``make top-gds`` built the final database and GDS from the clean route (the
ECO stage was not run). The whole sign-off run, about an hour with DRC, did
not fit the session, so the run that was made covers the checks this run
set out to move: ``signoff run signoff/crinoid_fdb.toml --only
slack,clocks,electrical,placement,routing -j 14`` (SIGNOFF PARTIAL, about
7 minutes). Its figures are not recorded in ``runs/signoff.csv``, which keeps
run 22's whole run.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22 (whole run)
     - Run 23 (partial run)
   * - slack, setup at SS
     - -171.1 ps, 71 endpoints, ``desc_data`` into ``station1_desc``
     - -207.1 ps, 131 endpoints (TNS -5,515 ps), ``access_index[5]`` into
       ``command_address[11]``
   * - slack, hold at FF
     - -52.5 ps, 522 endpoints
     - -31.7 ps, 970 endpoints (TNS -8,656 ps), the request crossbar's
       queue entries; -20.8 ps at SS
   * - electrical, slew at SS
     - 125 pins, up to 552 ps (``test_mode``, ``scan_en`` in the west pocket)
     - 83 pins, up to 631 ps, 65 of them channel lead buffers' inputs
   * - clocks, port-register skew at SS
     - 146.4 ps, one of 305
     - 48.5 ps, met at SS, TT and FF
   * - clocks, clock-pin slew at TT
     - 60.9 ps, 8 pins
     - 63.7 ps, 3 pins (output buffer queue leaves)
   * - placement, routing
     - pass
     - pass

The scan shift simulation passes all 13 chains on run 23's final netlists
(``make scan-shift``). Flat timing, the SLVT share and ``make handoff`` read
a whole sign-off run's files and were not run on run 23.

What moved, and why
-------------------

- ``desc_data`` no longer appears among the misses: the longer pocket holds
  the station, its input buffers and its hold buffers, and no port net runs
  out and back along the channel.
- The read word into ``cmd_station`` no longer appears either. The command
  write's decode took its place: the decode from ``access_index`` sits in the
  spine, two gates of the logic after it sit by the tree (x 305 um), and
  ``command_address`` and ``op`` are in the spine again, so the path crosses
  u_bank1 twice. At global route it stood at -60.7 ps; routed,
  its lead nets through the channel carry up to 631 ps of slew, which the
  repair at global route had not seen on its estimates, and the path lost a
  further 146 ps.
- ``test_mode`` and the ``scan_en`` branch into the pocket meet their slew
  limit; the channel lead nets now do not.
- Hold at global route was met (+7.1 ps at FF after about 8,100 hold
  buffers; first recorded as 17), but routed
  it is -31.7 ps: the clock nets' routed wires again move the request
  crossbar's branches apart, as in run 22.
- The port registers now sit within 48.5 ps of the mean at every corner;
  the clock-pin slew is 3.7 ps over on three output-buffer leaves.

Run 22 stays the last top run with a whole sign-off run. Run 23 is not
better on setup, so neither is the better routed database on every count:
run 22 has the better setup (-171.1 against -207.1 ps), run 23 the better
hold, port-register skew and fewer slew misses.

Next run
--------

- Keep the command engine's control registers (``command_address``, ``op``,
  ``source``, ``flag``, ``way``) with its data side by the tree, or give the
  decode a register station, so that no command path crosses u_bank1 twice;
  a change of the placement alone moved the crossing from one group of
  paths to another in runs 22 and 23.
- Size or buffer the channel lead nets on their routed length: the driver in
  the spine sees 140 um of wire to the lead buffer.
- Repair hold after the clock nets have wires: the routed clock moved hold
  by 40 ps from global route in both runs 22 and 23. The ECO stage, with
  its DRT-1231 handling, is the place for the last tens of endpoints.
