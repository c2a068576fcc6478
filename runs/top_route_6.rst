Top run 26: access copies per unit and the reset's drivers at the synchronizer
==============================================================================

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
and reset paths are gone. Hold now misses at FF by 8.7 ps. No sign-off run
of run 26 was made in this record, so crossings, DRC, LVS, IR, clocks and
the rest are unread on it, and its flat timing, scan shift and views were
not run.

Next steps
----------

- A whole sign-off run on run 26, with flat timing, scan shift and the
  views, then the ECO stage for the last hold and setup misses.
- The clock tree: launch and capture part near the root with about 500 ps
  each below the split, which costs 70 to 90 ps of derate on every path
  between the gated and the free registers. A tree whose gated and free
  branches share the trunk further down would give back most of it, and
  the hold repair would need fewer buffers.
- The output buffer's read select (20 entries of 128 bits) fans out through
  32-load buffers. It is the worst path left at global route.
