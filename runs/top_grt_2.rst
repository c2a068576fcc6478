Top global route, second to fourth attempts
===========================================

With the result bus routed round the tree's north end (``top_grt_1.rst``), no
net crossed the tree any more, but global routing still did not converge. In
each attempt the real run (``make top-grt``) was stopped after 25 to 30
minutes of congestion iterations, and a second global route of the same
repaired database with ``-allow_congestion`` and three iterations gave the
congestion report, read by 20 um squares.

Second attempt
--------------

2,120 gcells over. The largest groups were at the west edge beside the
channel between ``u_bank0`` and ``u_bank2`` (squares at x 0 to 20 um, y 120
to 180 um, 1,430 gcells, most with no capacity because they lie over a bank),
and in the channel between ``u_bank1`` and ``u_bank3`` (x 160 to 260 um,
about 400 gcells with capacity). The nets at the west edge were the
descriptor register's::

    west 35 place/A,u_ingress.station1_desc/QN,u_ingress.station1_desc/SI

The placer had put the 128 descriptor flops beside the west pins, and their
outputs, scan links and buffers filled the 10.9 um channel there.

Third attempt
-------------

The channel's rows were trimmed from the west edge to 60 um before the
spine, with a placement blockage over them. Detailed placement first failed
on 13 descriptor flops (DPL-0036, fixed by a larger displacement limit), then
on six end caps that the first blockage overlapped by part of a row (DPL-0004,
fixed by bounding the blockage with the trimmed rows). Hold repair in the
flow's own mode inserted 9,542 buffers, 572 of which could not be legalized,
so hold is now repaired in ``func``. The result was worse: 5,728 gcells over,
nearly all at the west edge (x 0 to 40 um, y 60 to 200 um) and over the west
banks, because the input buffers of the descriptor pins had no rows near the
pins and were pushed far away.

Fourth attempt
--------------

The west channel kept rows within 12 um of the pins, for the input buffers,
and within 60 um of the spine, and the channel between ``u_bank1`` and
``u_bank3`` lost all its rows, to leave its tracks to the tree's 420 signals.
The west edge cleared, but the overflow grew to 11,690 gcells, now nearly all
horizontal with no capacity over ``u_bank1`` (x 160 to 300 um, y 180 to
240 um): the nets from the spine to the tree's pins, which span y 87 to
224 um on its west edge, took the straight way over the bank rather than the
10.9 um channel and the tree's channel.

Next
----

The floorplan leaves one 10.9 um channel for every signal between the spine
and the tree, and the tree's pins spread over 137 um of its west edge. The
next run needs the tree's pin field gathered round the bank channel's height,
the channel at the 12 um that the plain-channel limit allows with a smaller
global-route adjustment there, and a check of the channel's track count
against the tree's pins before routing. Hold repair also reached its buffer
limit in every attempt: the top's registers spread over about 250 ps of clock
arrival (gated branches from 540 ps, free registers to 805 ps at SS), and scan
links between branches need a chain order that follows the clock tree.

The repaired top before these global routes:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup WNS, SS, func
     - Hold WNS, FF, func
     - Hold buffers
     - Registers' mean clock, SS
     - Partition registers against it
   * - Second
     - -45.8 ps
     - -2.1 ps
     - 4,459
     - 668 ps
     - -21 to -17 ps
   * - Third
     - -159.5 ps
     - -16.9 ps
     - 9,542 (limit reached)
     - 653 ps
     - -24 to -4 ps
   * - Fourth
     - -116.1 ps
     - -76.6 ps
     - 9,693 (limit reached)
     - 684 ps
     - -24 to -15 ps
