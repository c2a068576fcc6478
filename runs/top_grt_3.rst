Top global route, fifth to seventh attempts
===========================================

These attempts start from the fourth (``top_grt_2.rst``): same outline,
partition views, pins and channels. Each finding below comes from a
congestion report read by 20 um squares and by net, or from a placement
picture, and each fix went into the next run.

Diagnosis of the fourth attempt
-------------------------------

A global route of the fourth attempt's repaired database with three
iterations and ``-allow_congestion`` put 11,690 of its overflow on 44 nets
that ran straight over ``u_bank1``, each about 225 gcells, with both ends
north of the bank channel (y 160 to 242 um). An analysis of the placed
netlist found 338 nets between the spine and the cells in the tree's channel,
all of which must pass the 10.9 um channel between ``u_bank1`` and
``u_bank3``; the channel's horizontal tracks (M2, M4, M6) are enough for them.
Global routing searches each two-pin piece of a net in its own bounding box
first, and a piece whose box does not hold the channel's height was not led
round the bank in 30 iterations.

Fifth attempt
-------------

Two changes:

- Clock branches balanced (``flow/top/cts.tcl``): the fourth attempt's free
  registers spread from 717 to 805 ps at SS and the gated ones started at
  540 ps, which took 9,693 hold buffers. Each branch (a clock gate with all
  below it, or a leaf buffer) now gets a chain of buffers ahead of it up to
  the 95th percentile of the registers' arrivals. At the tree stage the
  spread went from 480.8 to 692.9 ps to 614.2 to 730.6 ps at SS.
- Nets led through the channel (``flow/top/channel.tcl``): a buffer in the
  tree's channel at the bank channel's height, driving the far side's loads,
  for every net between the spine and the tree whose box does not hold the
  channel. Inserted at placement, these were split again by the repairs,
  which buffer along straight Steiner wires, so the step runs in the global
  route stage instead, after the repairs (292 nets).

Result: 9,110 hold buffers (all hold met), setup -108.1 ps at SS after
repair; a three-iteration global route gave 130,305 gcells over, nearly all
in and beside the middle of the spine (x 100 to 220 um, y 140 to 240 um).
The same route without the channel buffers gave 125,343, so they were not
the cause. The placement picture showed the spine packed solid from y 100 to
220 um and empty at both ends: the branch chains and the hold buffers had
filled what the placer's target density of 0.80 left.

Sixth attempt
-------------

- Placement target density 0.55 and routability-driven global placement.
- Hold repair with the kit's hold buffers HB1xp67 to HB4xp67, which the
  platform's dont-use list bars with the other fractional cells; they are
  freed for hold repair only.

Result after repair: 4,800 hold buffers, setup -55.3 ps at SS and hold
-6.0 ps at FF in func. Global routing ended its 30 iterations with 1,618
gcells over: 650 along the west edge beside the banks (x 0 to 20 um,
y 120 to 180 um), where the descriptor's buffers that found no site in the
channel's pocket had been put in the 2 um edge margin's rows, and three
multi-pin nets (``test_mode`` and two of its kind, from the ports under
``u_bank3``) straight over ``u_bank1``: their Steiner pieces from the spine to
the tree lie north of the channel although the whole net's box holds it.

A run of the global route stage with a placement blockage over the west
margin reached 0 gcells over, but the hold buffers of the descriptor inputs,
moved out of the margin, then drove 40 um of wire each and setup fell to
-803.8 ps, and the end caps under the blockage failed the placement check.

Seventh attempt
---------------

- The west edge margin's rows beside the banks are trimmed in the keep-out
  stage, with a placement blockage over them, before taps and placement.
  The first try of this blocked the margin's full height and failed the
  placement check on the end caps of the die's full-width rows at the
  bottom and top; the blockage now spans only the trimmed rows.
- Every multi-pin net between the spine and the tree gets a channel buffer
  whatever its box; two-pin nets only where their box misses the channel.
  The two remaining flat nets of the sixth attempt were wire buffers of the
  clock trunk, from the tree's channel to the spine, so clock nets are led
  the same way, with the clock buffer.
- The channel buffers are built in the database, since ``insert_buffer``
  appends a number to the names it is given and the timer's pin names do
  not take the netlist's escaped brackets (the first tries inserted nothing
  for such loads and set dont_touch on nothing). They are not dont_touch,
  since ``repair_design`` then stops on a net that loads one (RSZ-3006);
  setup repair after global routing runs with ``-skip_buffer_removal``.

Result: 303 nets led through the channel, 7 of them clock nets; global
routing reached 0 gcells over after three of its iterations (22 s). After
the stage's repairs, 42 more nets were led through the channel and the
incremental route kept 0 over. Setup was -107.4 ps at SS and hold -92.5 ps
at FF in func (global route estimates): the stage's hold repair stopped at
its first legalization, on a clock leaf buffer in the west channel's pocket
beside the descriptor pins, where the descriptor's hold buffers had taken
every site (DPL-0036). The route, final and sign-off of this database are in
``top_route_1.rst``.
