Crinoid-FDB integration notes
=============================

Crinoid-FDB comes to the chip as one hardened block, ``crinoid_fdb``, built
in ASAP7 for 1.0 GHz at the slow corner. Two hardened partitions sit inside
it as separate routed layouts: four copies of the bank partition
``fdb_bank`` (``u_bank0`` to ``u_bank3``) and one tree partition ``fdb_tree``
(``u_tree``). You place, power, clock and test the top only. The partitions
are reached through it and need nothing from you. What the block does, and
every port and register, are given in the Crinoid-FDB specification and the
Crinoid-FDB interface document.

Both partitions were rebuilt once for the rebudget of their port budgets
(fdb_bank 7 and fdb_tree 7). Release 1.2 is the top run crinoid_fdb 31 on
fdb_bank 8 and fdb_tree 8, which repeat runs 7 exactly. All three were built
by ``make signoff``: the partitions and the top up to its timing repair from
a clean clone of commit ``c0a2b19`` (run 30), and the top from its global
route onwards from commit ``56d022f`` in the same build folder (run 31),
since run 30's global route stage stopped. Both partitions pass their whole
sign-off runs. The top's whole run passes every check but its record check,
which compares its figures with release 1.1's, so the block is not signed
off (Open items). The
outline, partition, pin, keep-out, mesh and chain tables below were measured
on run 26 and were not measured again on run 31, whose floorplan check on
its final database gives the same outline, channels and keep-out. The clock, IR, power and top sign-off tables
still give run 28's figures; run 31's are in the release notes (Release
1.2) and in the run record. Top sign-off and Open items give the details. Every table names the
run its figures come from.

Since release 1.2, ``make signoff`` from a clean clone of commit
``bb8bcc7`` (run 35) gave SIGNOFF PASS at all three levels, the top with
setup +5.1 ps at SS and hold +5.9 ps at FF, and scan shift, SLVT share,
four-state and check-top passed. Flat timing failed by 3.8 ps at SS on
``res_ready`` into ``u_egress.u_out_buffer.res_data[69]`` and ``[70]``, so
the block is not signed off. Open items and ``runs/top_route_10.rst`` give
the details.

Run 36 is the current flow's build: the partitions of run 35 and a top
whose grid stage removes straps below minimum width. Its top meets setup
(+9.6 ps at SS) and hold (+6.3 ps at FF), and every level is open on
M3.S.2 at the grid's via stacks, which an own deck measures on the whole
die (``runs/top_route_11.rst``).

.. list-table:: Runs the figures come from
   :header-rows: 1

   * - Run
     - What it is
     - Record
   * - fdb_bank 7
     - The bank of run 6 (rebuilt from synthesis with the rebudgeted hold,
       routed to GDS with its views), signed off again on the top RTL of
       commit ``92e2d1d`` and the feed points of top run 22 (SIGNOFF PASS,
       29 checks on commit ``55a3a90``, with the figures of run 6)
     - fdb_bank rerun for the rebudget, ``runs/table.rst``, and the
       sign-off figures in ``runs/signoff.csv``
   * - fdb_tree 7
     - The tree of run 6, signed off again the same way (SIGNOFF PASS,
       29 checks on commit ``55a3a90``, with the figures of run 6)
     - fdb_tree rerun for the rebudget, ``runs/table.rst`` and
       ``runs/signoff.csv``
   * - fdb_bank 8 and fdb_tree 8
     - The partitions rebuilt by ``make signoff`` from a clean clone of
       commit ``c0a2b19``, equal to runs 7, and signed off again on commit
       ``56d022f`` with their own extra benches (SIGNOFF PASS, 29 checks each)
     - ``runs/top_route_8.rst``
   * - crinoid_fdb 26
     - Top on the views of fdb_bank 7 and fdb_tree 7, routed to 0
       violations, with its final database, GDS and whole sign-off run
       (SIGNOFF FAIL)
     - ``runs/top_route_6.rst``
   * - crinoid_fdb 28
     - Run 26 through the ECO stage with hand edits for ``res_ready``
       (SIGNOFF PASS); release 1.1
     - ``runs/top_route_7.rst``
   * - crinoid_fdb 31
     - Top on the views of fdb_bank 8 and fdb_tree 8, with the queue reads
       of RTL commit ``8d1d951`` and no hand edits, through the ECO stage to
       its final database, GDS and whole sign-off run (SIGNOFF FAIL on its record check alone, 29 passed);
       release 1.2
     - ``runs/top_route_8.rst``

Outline and placement
---------------------

The outline is a 1.6:1 rectangle on the row and site grid. The banks form a
2 x 2 array in the west and centre with a spine of top logic between the two
columns. The tree is east of them above the PLL keep-out, and an egress strip
runs along the east edge. The Floorplan section of the specification derives
the sizes.

.. list-table:: Outline (crinoid_fdb 26, final database)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 463.104 x 289.440 um, 134,040.8 um2
   * - Core
     - 462.564 x 288.900 um, from (0.270, 0.270)
   * - Rows
     - 1,070 rows of 0.27 um, each 8,566 sites of 0.054 um, cut around the
       partitions and the keep-out into 2,299 pieces
   * - Edge margin west of the banks
     - 2.052 um
   * - Spine between the bank columns
     - 30.89 um
   * - Channel between the bank rows
     - 10.87 um
   * - Channel west of the tree
     - 10.80 um
   * - Egress strip along the east edge
     - 14.53 um, with cells only beside the result pins (y 247.05 to
       287.55)
   * - Signal routing
     - M1 to M7, and only M7 over the partitions
   * - Supply mesh and supply pins
     - M8 and M9

.. list-table:: Partitions (crinoid_fdb 26 final database, sizes from fdb_bank 7 and fdb_tree 7)
   :header-rows: 1

   * - Instance
     - Module
     - Orientation
     - Lower-left corner (um)
     - Size (um)
     - SRAMs
   * - ``u_bank0``
     - ``fdb_bank``
     - R0
     - (2.052, 150.144)
     - 135.378 x 137.160
     - 10 x ``fakeram_256x64``
   * - ``u_bank1``
     - ``fdb_bank``
     - MY
     - (168.318, 150.144)
     - 135.378 x 137.160
     - 10 x ``fakeram_256x64``
   * - ``u_bank2``
     - ``fdb_bank``
     - R0
     - (2.052, 2.112)
     - 135.378 x 137.160
     - 10 x ``fakeram_256x64``
   * - ``u_bank3``
     - ``fdb_bank``
     - MY
     - (168.318, 2.112)
     - 135.378 x 137.160
     - 10 x ``fakeram_256x64``
   * - ``u_tree``
     - ``fdb_tree``
     - R0
     - (314.496, 42.048)
     - 134.082 x 227.340
     - 8 x ``fakeram_256x128``, 4 x ``fakeram_256x64``

Ports and pins
--------------

The port list with widths is in the interface document. The table below
gives what each group needs from you.

.. list-table:: Top ports
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - What you must provide or expect
   * - ``clk``
     - in
     - 
     - Core clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, at least 8 ``clk`` cycles with ``clk``
       running
   * - ``hclk``
     - in
     - 
     - AHB clock, 400 MHz in ``func`` and 100 MHz in ``shift``,
       asynchronous to ``clk``
   * - ``hresetn``
     - in
     - async
     - AHB reset, active low, at least 4 ``hclk`` cycles with ``hclk``
       running
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - ``clk``
     - Descriptor handshake from the traffic manager
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - ``clk``
     - Result handshake to the traffic manager
   * - ``ahb_*``
     - in, out
     - ``hclk``
     - AHB-Lite slave. An access to a ``clk`` register extends its data
       phase until the acknowledge returns (about 6 ``hclk`` cycles).
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable of every scan flop. It is also the test enable of
       every clock gate, so the clock gates open on ``scan_en``.
   * - ``test_mode``
     - in
     - ``clk``
     - Bypasses the two reset synchronizers in the top. It reaches no load
       in the partitions and is kept there because every level has the same
       test ports.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk``
     - Scan chains 0 to 3
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - ``hclk``
     - Scan chain 4

The top has 369 signal pins and the two supply nets. Pins on the west and
east edges are on the horizontal layers M4 and M6, and pins on the north and
south edges on the vertical layers M5 and M7. Each group is placed inside a
region of its edge, and the pin placer packs it at one track pitch at one end
of that region. A pin can therefore move within its region from one top run
to the next, so plan against the regions.

.. list-table:: Pin regions (crinoid_fdb 26, pin stage)
   :header-rows: 1

   * - Ports
     - Edge
     - Region along the edge (um)
     - Reason
   * - ``desc_*``
     - West
     - y 139.27 to 150.14
     - The channel between ``u_bank0`` and ``u_bank2``, which leads to the
       spine
   * - ``res_*``
     - East
     - y 247.44 to 287.44
     - The north end of the east edge, reached through the channel north of
       the tree
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - North
     - x 137.43 to 168.32
     - Over the spine, above the AHB slave
   * - ``clk``
     - South
     - x 413.10 to 421.10
     - Beside the PLL keep-out
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - South
     - x 211.55 to 251.55
     - The middle of the south edge, since these reach every part of the die

.. list-table:: Pins by edge and layer (crinoid_fdb 26, final database)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Pin centres (um)
     - Pitch (um)
     - Pin shape (um)
   * - West
     - M6
     - 130
     - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - y 140.624 to 148.880
     - 0.064
     - 0.069 x 0.032
   * - East
     - M4
     - 130
     - ``res_valid``, ``res_ready``, ``res_data[127:0]``
     - y 247.452 to 253.644
     - 0.048
     - 0.084 x 0.024
   * - North
     - M5
     - 95
     - the 93 ``ahb_*`` pins, ``hresetn`` (x 164.508), and ``hclk`` on its
       own at x 143.772 with three tracks clear on each side
     - x 163.308 to 167.772, clear of the M5 supply pair at x 167.910 to
       168.222
     - 0.048
     - 0.024 x 0.084
   * - South
     - M5
     - 1
     - ``clk``
     - x 413.148
     - 
     - 0.024 x 0.084
   * - South
     - M5
     - 6
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - x 211.596 to 211.836
     - 0.048
     - 0.024 x 0.084
   * - South
     - M7
     - 7
     - ``rst_n``, ``scan_in[4]``, ``scan_out[4:0]``
     - x 231.504 to 231.632 and 251.344 to 251.536
     - 0.064
     - 0.032 x 0.069
   * - Full height
     - M9
     - 22
     - ``VDD`` (11 straps) and ``VSS`` (11 straps), see Power
     - 
     - 40 per rail
     - 1.8 wide

PLL keep-out
------------

The south-east corner of the outline, 40 x 40 um from (423.104, 0) to
(463.104, 40.000), is kept free for the PLL. It holds no cells and no routing
on M1 to M7. The rows under it are trimmed, a placement blockage covers it,
and routing obstructions block M1 to M7 in it. The tree sits 2.048 um above
it, and ``clk`` enters about 10 um to its west.

Power on M8 and M9 may cross the keep-out, and the mesh does. The shapes
below were read from the final database of crinoid_fdb 26, which holds no
cell and no signal wire on M1 to M7 in the keep-out. If the PLL needs M8
and M9 free as well, the top's mesh and bump sites must change and its IR
run must be repeated.

.. list-table:: Shapes over the keep-out (crinoid_fdb 26, final database)
   :header-rows: 1

   * - Layer
     - Shapes
   * - M9
     - The ``VSS`` strap at x 425.970 to 427.770 and the ``VDD`` strap at
       x 429.770 to 431.570, both the full height of the core
   * - M8
     - ``VSS`` straps 1.8 um wide with lower edges at y 12.27, 18.27, 24.27,
       30.27 and 36.27, ending at the east side of that ``VSS`` M9 strap
       (x 427.770). ``VDD`` straps with lower edges at y 15.27, 21.27, 27.27
       and 33.27, ending at x 431.570. The ``VDD`` strap at y 39.27 to 41.07
       runs on to x 462.842 along the keep-out's north edge.
   * - V8
     - One via array where each of these M8 straps meets the M9 strap of its
       rail, ten in all
   * - Bump sites
     - The ``VDD`` bump centred at (430.77, 20) lies wholly over the
       keep-out. The ``VSS`` bump centred at (426.97, 40) lies half over it.
   * - Cells
     - None
   * - Wires on M1 to M7 after routing
     - None

Clocks
------

``clk`` enters on the south edge beside the PLL keep-out. The partitions'
clock pins are fed by a trunk of their own from the port, up the spine to
the four banks and across to the tree, with a buffer at each partition pin.
The top's registers and clock gates get a balanced tree from the same port.
The latency is then planned as one balance at the registers of every level,
as the Clocking section of the specification explains:

* Clock nets between the spine and the tree are led through the channel
  between ``u_bank1`` and ``u_bank3`` before balancing, so that the balance
  sees their length.
* Each branch of the top's tree (a clock gate with all below it, or a leaf
  that drives only registers) is delayed by whole buffer stages to a common
  target. The target is the median of the top's registers raised to meet the
  banks' registers, and at most the 95th percentile.
* The top's tree and the tree partition's branch are then delayed by whole
  buffer stages until their registers' mean arrival meets the banks' at SS.
  The tree partition's branch is checked at FF as well.
* The port registers are held as one group within 50 ps of the mean arrival
  at the top's registers, at SS, TT and FF.
* Clock gates whose registers spread over more than one 45 um square are
  copied, one copy for each square that holds at least eight of them. The
  copies' test enables get a separate buffer tree.

The partitions' insertion is taken from their Liberty views.

``hclk`` enters on the north edge west of the AHB pins and reaches only the AHB
slave and its side of the clock-domain handshake. The two clocks are
asynchronous and cross only through that handshake, so you need not relate
them.

.. list-table:: Clocks (top constraints)
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, setup and hold
   * - ``clk``
     - South edge, M5, x 413.148
     - 1.0 ns
     - 10 ns
     - 30 ps and 8 ps
   * - ``hclk``
     - North edge, M5, x 143.772
     - 2.5 ns (400 MHz)
     - 10 ns
     - 30 ps and 8 ps

Every level is timed with 5% on-chip variation on cells and nets, early and
late. The crossings are bounded by one period of the faster clock
(``set_max_delay -ignore_clock_latency``) and have no hold check.

The port budgets count from the mean clock arrival at the top's registers,
so the figure that matters at the chip level is that mean at each corner. The
spread of the port registers about it is limited to 5% of the period.

.. list-table:: Clock tree stage (crinoid_fdb 26, placement estimates)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean ``clk`` arrival at the top's registers
     - 665.2 ps
     - 421.9 ps
   * - Banks' registers against that mean
     - -5 to -8 ps
     - -8 to -10 ps
   * - Tree partition's registers against that mean
     - +10 ps
     - +3 ps
   * - The 305 port registers against that mean
     - -12.5 to +10.1 ps
     - 
   * - Clock-gate copies
     - 80
     - 
   * - Delay stages on the top's tree and the tree partition's branch
     - 1, and 8 plus 1
     - 

.. list-table:: Clocks at global route (crinoid_fdb 26, estimates)
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Mean ``clk`` arrival at the top's registers
     - 
     - 689.5 ps
     - 439.1 ps
   * - Partitions' registers against the top's mean
     - 
     - -19 to -9 ps
     - -18 to -10 ps
   * - ``clk`` port-register skew (clock tree stage)
     - 50 ps
     - -12.5 to +10.1 ps
     - not measured

.. list-table:: Clocks at sign-off (crinoid_fdb 28 whole sign-off run, routed and extracted)
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - TT
     - FF
   * - Mean ``clk`` arrival at the top's registers
     - 
     - 645.1 ps
     - 496.0 ps
     - 413.0 ps
   * - Mean ``hclk`` arrival at the top's registers
     - 
     - 137.0 ps
     - 100.4 ps
     - 79.7 ps
   * - ``clk`` port-register skew, 305 registers
     - 50 ps
     - 26.9 ps
     - 34.7 ps
     - 39.1 ps
   * - ``hclk`` port-register skew, 85 registers
     - 125 ps
     - 17.7 ps
     - 10.8 ps
     - 7.1 ps
   * - Clock-pin slew, 8,166 pins
     - 60 ps at TT
     - 
     - 53.0 ps
     - 

.. list-table:: Partition clock insertion, ``clk`` pin to the mean at the registers (views of fdb_bank 7 and fdb_tree 7, the layouts of run 6)
   :header-rows: 1

   * - Partition
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``fdb_bank``
     - 315.6
     - 236.9
     - 192.0
   * - ``fdb_tree``
     - 211.8
     - 160.3
     - 131.0

Resets
------

``rst_n`` (for ``clk``) and ``hresetn`` (for ``hclk``) are asynchronous and
active low at the pins. Each has a two-stage synchronizer of
``DFFASRHQNx1`` cells in the top that asserts at once and releases after two
edges of its clock. ``test_mode`` bypasses both synchronizers. Both clocks
must run during a reset. The partitions receive the synchronized ``clk``
reset and need no other reset.

.. list-table:: Resets (interface document, Resets)
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears every ``clk`` register and drops every descriptor in flight.
       After release the table sweep clears every table in 256 cycles, and
       ``desc_ready`` stays low until it is done.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Clears the ``hclk`` registers, with ``ahb_hreadyout`` high during the
       reset. Traffic on ``clk`` goes on, and the tables and counters are
       kept.

``desc_ready``, ``res_valid`` and the partitions' valid outputs fall with
the ``rst_n`` pin, without waiting for a clock edge. The constraints bound
the path from each reset pin to its synchronizer and to that gating at one
period of its clock. They cut the synchronized reset's paths to
``desc_ready`` and ``res_valid`` and through each partition's ``rst_n`` pin
to its outputs, since every register that this gating ANDs with the reset is
clear when the reset rises (the four-state reset simulation checks the top's
two, and the partitions' own assertions theirs).

Power
-----

The block is fed from bumps on its M9 straps. M9 runs north to south in
``VSS`` and ``VDD`` pairs at 40 um, placed so that every partition's centre
line is within 7.24 um of a pair. M8 runs east to west with a strap of each
rail every 6 um. M7 runs in ``VSS`` and ``VDD`` pairs at 10 um, with one pair
0.46 um off the tree's centre line, and lands on the partitions' M6 supply
pins. A partition's only supply path is therefore through the top's mesh.
The Layers and power section of the specification gives the reasons for
these widths and pitches.

.. list-table:: Supply mesh (crinoid_fdb 26, final database)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Positions
   * - M9
     - Vertical
     - 1.8, 2.0 apart in a pair
     - 40
     - ``VSS`` at x 25.97 to 27.77 and ``VDD`` at x 29.77 to 31.57, plus
       multiples of 40 (11 straps each)
   * - M8
     - Horizontal
     - 1.8
     - 6
     - ``VSS`` from y 12.27 and ``VDD`` from y 15.27, plus multiples of 6
   * - M7
     - Vertical
     - 0.544, 0.6 apart in a pair
     - 10
     - ``VSS`` from x 1.154 and ``VDD`` from x 2.298, plus multiples of 10,
       with V6 cuts at 0.078 um pitch on the partitions' M6 pins
   * - M5, M6
     - Standard-cell grid
     - 0.12, 0.288
     - 5.4
     - Offsets 0.300 um (M5) and 0.513 um (M6)
   * - M1, M2
     - Rails
     - 0.018
     - 0.54
     - Along the rows

The V8 cuts are at 0.114 um pitch. The bump sites are an array with one bump
every 40 um along each M9 strap, the two rails staggered by 20 um. Each bump
is a 16 um pad, so the top's IR run feeds it at five points 4 um apart along
its strap. ``make top-sources`` writes these points into the top's sign-off
sources.

.. list-table:: Bump sites (top sign-off sources, written from the crinoid_fdb 22 grid and read by the crinoid_fdb 26 sign-off run)
   :header-rows: 1

   * - Rail
     - Feed points, x (um)
     - Bump centres on each strap, y (um)
     - Bumps
     - IR feed points
   * - ``VDD``
     - 30.77 to 430.77, every 40
     - 20 to 260, every 40
     - 77
     - 385
   * - ``VSS``
     - 26.97 to 426.97, every 40
     - 40 to 280, every 40
     - 77
     - 385

The M9 straps of run 26 lie 0.1 um west of those the sources were written
from, so every feed point is 0.1 um east of its strap's centre line. It
still lands on the strap, and the sign-off IR run used the points as they
are.

The static IR drop limit of 3% per rail is shared between the levels, with
1% inside a partition and 2% in the top. A partition's IR run is fed only at
the top's M6 to M7 vias of the copy that has the fewest of them, and the
top's run is fed at the bump points, so the two shares add. The top's run
draws each partition's current at the middle of its supply pins. The
sign-off run of crinoid_fdb 26 reads 1.62% on ``VDD`` and 1.91% on ``VSS``,
both worst inside ``u_bank3``.

.. list-table:: IR drop by level, static
   :header-rows: 1

   * - Level
     - Share
     - Fed at
     - ``VDD``
     - ``VSS``
     - Run
   * - ``fdb_bank``
     - 1%
     - 325 via points per rail
     - 0.42% (2.94 mV)
     - 0.39% (2.76 mV)
     - fdb_bank 7, commit ``55a3a90``
   * - ``fdb_tree``
     - 1%
     - 546 via points per rail
     - 0.62% (4.37 mV)
     - 0.56% (3.90 mV)
     - fdb_tree 7, commit ``55a3a90``
   * - ``crinoid_fdb``
     - 2%
     - 77 bump points per rail, each fed at five points
     - 1.62% (11.3 mV)
     - 1.91% (13.4 mV)
     - crinoid_fdb 26 sign-off run

The partitions' figures come from their whole runs 7, fed at the via
points of top run 22.

.. list-table:: Power at TT on the workload run
   :header-rows: 1

   * - Part
     - Power (mW)
     - Run
   * - Each ``fdb_bank``
     - 44.8
     - fdb_bank 7
   * - ``fdb_tree``
     - 57.9
     - fdb_tree 7
   * - Top's own cells
     - 19.9
     - crinoid_fdb 26 sign-off run
   * - Whole block
     - 257.0
     - crinoid_fdb 26 sign-off run

The SRAM power in these figures is only what the SRAM models state, so the
power and IR figures are estimates.

Port budgets
------------

The top's port budgets are fixed in the Timing budgets section of the
specification. Each gives the time outside the block, counted from the mean
clock arrival at the top's registers (see Clocks for the figure per corner).
Your launching or capturing register is therefore taken to be clocked at
that mean. If your clock to it arrives at another time, the difference comes
out of your side of the budget. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF.

.. list-table:: Top port budgets (top constraints)
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Outside, max
     - Outside, min
   * - ``desc_valid``, ``desc_data``
     - in
     - ``clk``
     - 400 ps
     - 0
   * - ``desc_ready``
     - out
     - ``clk``
     - 400 ps
     - 0
   * - ``res_ready``
     - in
     - ``clk``
     - 500 ps
     - 0
   * - ``res_valid``, ``res_data``
     - out
     - ``clk``
     - 500 ps
     - 0
   * - ``ahb_*``, 59 inputs and 34 outputs
     - in, out
     - ``hclk``
     - 1,100 ps
     - 0
   * - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode``
     - in, out
     - ``clk``
     - a tenth of the period (100 ps in ``func``, 1 ns in ``shift``)
     - 0
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - ``hclk``
     - a tenth of the period (250 ps in ``func``, 1 ns in ``shift``)
     - 0

The partitions' port budgets are internal to the block. They were rebudgeted
once, from the flat timing of the first routed assembly, and both partitions
were rebuilt and signed off on the new budgets. The Budget record section of
the specification gives each group's flat slack and its budget before and
after.

.. list-table:: Partition port budgets after the rebudget (partition constraints, fdb_bank 7 and fdb_tree 7)
   :header-rows: 1

   * - Partition
     - Ports
     - Outside, max
     - Hold after the mean arrival
   * - ``fdb_bank``
     - ``req_``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` in
     - 400 ps
     - 0
   * - ``fdb_bank``
     - ``rsp_``, ``evt_`` out
     - 500 ps
     - 80 ps
   * - ``fdb_bank``
     - ``crd_`` out
     - 500 ps
     - 30 ps
   * - ``fdb_bank``
     - ``scan_out``
     - 500 ps
     - 0
   * - ``fdb_tree``
     - ``svc_``, ``fwd_``, ``mnt_req_``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in`` in
     - 400 ps
     - 0
   * - ``fdb_tree``
     - ``fres_`` out
     - 500 ps
     - 50 ps
   * - ``fdb_tree``
     - ``mnt_rsp_``, ``mnt_req_ready`` out
     - 500 ps
     - 90 ps
   * - ``fdb_tree``
     - ``scan_out``
     - 500 ps
     - 30 ps

The banks' ``rsp_`` and ``evt_`` outputs hold 80 ps rather than the 130 ps
that their flat miss called for, because more hold there broke their setup
budget. The top's clock plan takes the remaining 50 ps by clocking its port
registers no later than the partitions' registers at FF.

Partition sign-off
------------------

Each partition was signed off alone, with its IR run fed at the via points
of the grid of top run 22. The whole sign-off runs of fdb_bank 7 and
fdb_tree 7 on commit ``55a3a90`` repeat the figures of runs 6 on the same
layouts (setup, hold, clocks, power and cell counts), so the table keeps
those, with the verdicts of the later runs. IR moved with the feed points
and is given above.

.. list-table:: Partition sign-off figures (fdb_bank 7 and fdb_tree 7 whole runs on commit 55a3a90, figures as first measured on run 6)
   :header-rows: 1

   * - Figure
     - Limit
     - ``fdb_bank``
     - ``fdb_tree``
   * - Verdict
     - 
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, ``func``
     - 0
     - +78.4 ps
     - +69.2 ps
   * - Hold at FF, both modes
     - 0
     - +4.1 ps
     - +10.6 ps
   * - Port skew at SS
     - 50 ps
     - 22.5 ps, 0 of 187 port registers over
     - 15.2 ps, 0 of 1,060 port registers over
   * - Clock slew at TT
     - 60 ps
     - 52.4 ps
     - 27.1 ps
   * - Worst data slew
     - 320 ps
     - 292.5 ps at FF
     - 302.4 ps at SS
   * - Registers, placed cells, utilization
     - 
     - 3,414, 23,954, 57.8%
     - 1,319, 13,795, 53.0%
   * - Signal routing
     - M6
     - M2 to M6, 175,288 um, 0 violations
     - M2 to M6, 187,672 um, 0 violations
   * - DRC
     - 
     - 0 markers beyond the stock rules (14,749 stock markers), deck run
       on 40 of 196 windows
     - 0 markers beyond the stock rules (17,123 stock markers), deck run
       on 65 of 322 windows

The bank's hold at FF is +4.1 ps, which does not cover the 4 to 6 ps that a
partition's hold reads worse in flat timing than alone. Flat timing of
crinoid_fdb 24 and 27 read +4.1 ps there as well, and so does flat timing of
crinoid_fdb 28, so the flat assembly costs the bank nothing there, but the
margin stays thin.

Top sign-off
------------

The top's whole sign-off run is on the final database and GDS of
crinoid_fdb 28, which is run 26 after the ECO stage with its hand edits.
Its verdict is SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, faults, record).

.. list-table:: Top sign-off checks (crinoid_fdb 28 whole sign-off run)
   :header-rows: 1

   * - Check
     - Status
     - Limit
     - Result
   * - slack, setup
     - pass
     - 0
     - +5.1 ps at SS in ``func`` (a request crossbar queue read pointer into ``u_req_xbar.g_bank[0].u_issue.req_src[9]``); the worst ``res_ready`` path +11.1 ps in the final stage; run 27: -4.3 ps
   * - slack, hold
     - pass
     - 0
     - +5.1 ps at FF, both modes
   * - electrical
     - pass
     - 320 ps slew
     - 311.8 ps at SS, 0 pins over (``_27814_/A2``, a side input of a moved pop gate); run 27: 309.9 ps
   * - levels
     - pass
     -
     - fdb_bank 7 and fdb_tree 7 pass their whole runs on commit
       ``55a3a90``
   * - crossings
     - pass
     -
     - 7 of 7
   * - clocks
     - pass
     - 50 ps skew, 60 ps slew
     - Port-register skew 26.9 ps at SS, 34.7 ps at TT, 39.1 ps at FF (0 of 305 over), clock-pin slew 53.0 ps at TT
   * - ir
     - pass
     - 2%
     - VDD 1.62%, VSS 1.91%
   * - power
     - pass
     -
     - 257.0 mW at TT on the workload
   * - drc, lvs, routing
     - pass
     -
     - DRC deck run on 273 of 1,363 windows, 0 markers beyond the stock rules; LVS 0 opens and 0 shorts; 0 router violations

Run 27 missed setup by 4.3 ps at SS on the input ``res_ready`` into the
egress's result counter. The placer had left that counter's register by the
ingress credit counter that it feeds, 165 um west of the gate that drives
it, and the output buffer's pop gates 58 um west of ``res_ready``'s trunk.
Release 1.1 mended that with hand edits in the ECO stage, which named cells
of one netlist. In release 1.2 the placement stage holds ``res_ready``'s
first gates and the registers that they drive at its pin, and the queues
read their head through a one-hot pointer with the count's neighbours in
registers, so ``push`` and ``pop`` only select (``runs/top_route_8.rst``).
In run 31 the worst ``res_ready`` path is +12.2 ps at SS, and the worst
setup path at the top is the access port's captured index into the command
engine's key gate (+1.9 ps).

The scan shift simulation passes every chain of run 28's final netlists,
and the floorplan check passes on its final database.

Scan
----

The block has full scan with five chains. Chains 0 to 3 shift on ``clk`` and
chain 4 on ``hclk``. Each ``clk`` chain runs from its ``scan_in`` pin through
the same-numbered chain of ``u_bank0``, ``u_bank1``, ``u_bank2``,
``u_bank3`` and ``u_tree`` in that order, and then through a quarter of the
top's own ``clk`` flops to its ``scan_out`` pin. Chain 4 holds the top's
``hclk`` flops only. The four reset synchronizer flops are not on any chain.

The top-level flops are ordered on each chain by clock branch and placement.
Every link between clock branches or levels whose shift hold was under
10 ps on placement estimates carries a lock-up latch (``DLLx1``, named
``scan_lockup_<chain>_<n>``). A latch is clocked from the launching flop's
clock net and is open while that clock is low, so the next flop holds for
half a shift period whatever the skew between the branches. The links to
the ``scan_out`` pins carry no latch, so the tester sees each bit in the
cycle it expects.

.. list-table:: Scan chains (scan stage of the layouts of fdb_bank 7 and fdb_tree 7, crinoid_fdb 26 chains stage and final netlist)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, each bank
     - Flops, tree
     - Top-level flops
     - Flops in all
     - Lock-up latches
   * - 0
     - ``clk``
     - 853
     - 329
     - 1,947
     - 5,688
     - 53
   * - 1
     - ``clk``
     - 854
     - 330
     - 1,947
     - 5,693
     - 58
   * - 2
     - ``clk``
     - 853
     - 330
     - 1,947
     - 5,689
     - 86
   * - 3
     - ``clk``
     - 854
     - 330
     - 1,945
     - 5,691
     - 80
   * - 4
     - ``hclk``
     - 
     - 
     - 99
     - 99
     - 0

All 22,860 scan flops are on the chains, and the longest chain takes 5,693
shift cycles. All 277 lock-up latches are between top-level flops. On
placement estimates at FF the chains stage took the worst hold on the scan
inputs from -39.0 ps to +9.8 ps in ``shift`` and from -62.3 ps to +6.5 ps
in ``func``. The scan shift simulation of run 26's final netlists shifts
every chain end to end. Each partition chain delivers its data true, and
each of the top's five chains delivers it inverted at its ``scan_out`` pin.

``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate. ``test_mode`` bypasses the reset synchronizers at the top
and reaches no load in the partitions. Both switch only between patterns and
are timed against ``clk``.

.. list-table:: Test modes (top constraints)
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``hclk``
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - 400 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz

The constraints hold ``scan_en`` and ``test_mode`` at these values by case
analysis. Only these two modes are signed off. The flow mode, used for
hold repair and for the Liberty views, holds ``test_mode`` at 0 and leaves
``scan_en`` free. A capture cycle with ``test_mode`` at 1 and ``scan_en`` at
0 is not timed.

Views
-----

``make handoff`` collects every level's views into ``build/handoff``, each
named after its level and corner (for example ``fdb_bank.lef`` and
``fdb_bank_slow.lib``), checks each view with the tool that reads it, and
writes a ``README.txt`` with the results. On crinoid_fdb 28 it wrote 35
files (710 MB) in 1,158 s, beside the top's sign-off runs, and every view
passed its read-back check: the bank with 192 pins and 24,693 nets, the
tree with 430 pins and 15,254 nets, the top with 369 pins and 35,889 nets,
its two constraint files and the flat port table of the same sign-off
files. It ran in the build folder of run 28, not from a clean checkout.

.. list-table:: Views in ``build/handoff`` (level L is ``fdb_bank``, ``fdb_tree`` or ``crinoid_fdb``)
   :header-rows: 1

   * - View
     - File
     - Corner
     - How it is made
   * - GDS
     - ``L.gds``
     - none
     - The routed layout. The ``crinoid_fdb`` GDS contains both partitions'
       layouts.
   * - LEF abstract
     - ``L.lef``
     - none
     - The top's is written with every used layer blocked over the die.
   * - Netlist
     - ``L.v``
     - none
     - The top's has no tap, end-cap or filler cells and keeps the
       partitions as instances.
   * - Liberty
     - ``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - Each written in a session with only its corner loaded, in the flow
       mode and without the input drivers, with ``VDD`` and ``VSS`` as
       pg_pins. SRAM arcs are estimates.
   * - SPEF
     - ``L_slow.spef``, ``L_typical.spef``, ``L_fast.spef``
     - one RC rule set
     - One extraction with the platform's ``rcx_patterns.rules``, written
       once for each corner
   * - Constraints
     - ``fdb_bank.sdc``, ``fdb_tree.sdc``
     - all three
     - The partitions' signed-off files. Set ``SIGNOFF_MODE`` to ``func``
       or ``shift`` before reading one, and provide
       ``/opt/signoff/sdc.tcl``, which they source.
   * - Constraints
     - ``crinoid_fdb_func.sdc``, ``crinoid_fdb_shift.sdc``
     - all three
     - Written by ``write_sdc`` from the routed top, with the budgets
       resolved against its clock tree. Times in ps, capacitances in fF.
   * - Budgets
     - ``budget_record.rst``
     - 
     - The Budget record of the specification, with the partitions' port
       delays read back from their constraints
   * - Flat timing
     - ``flat_timing.rst``, ``flat_ports.csv``
     - SS and FF
     - The flat timing of the top's sign-off run, per instance, port group
       and port bit

The kit has one RC rule set and no corner rules, so every level's SPEF files
of the three corners carry the same parasitics and differ only in the corner
of their name. Only the cell libraries differ between corners.

The SRAM models (``fakeram_256x64`` and ``fakeram_256x128``) have a typical
timing model only. Every level reads it at every corner and derates its arcs
by 10% (0.90 early, 1.10 late). Every figure that rests on it is therefore an
estimate. That covers the SRAM arcs in every Liberty view, whose library
comment says so, every slack on a path through an SRAM, and the flat timing.

The SRAMs are also black boxes in layout. Their 52 instances are empty cells
in the partitions' GDS and in the top's, so the SRAM layouts must be merged
in at the chip level. Sign-off DRC and LVS take them as their LEF pins. The
kit has no LVS deck either, so LVS traces the GDS metal and vias to the
cells' pins and extracts no devices, and DRC runs the flow's KLayout deck on
a sample of 10 um windows. Two checks read the whole die: the top's grid
check in ``scripts/check_top.tcl`` (strap and via metal widths, cut
enclosure), and the own deck ``signoff/rules/short_edges.drc``, which
measures the spacing rules at short edges that the kit's deck never reports
(M2, M3, M8 and M9 S.2, and S.3 on M4 to M7). That deck finds M3.S.2 at
every level, at the M3 pads of the grid's via stacks from M2 to M5 (Open
items). Expect these markers in a chip-level DRC of the block.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Status
     - Run
   * - Top setup and hold
     - Met, without the aimed margin. Setup +5.1 ps at SS (the access port's
       captured index into the command engine's key gate) and hold +5.9 ps
       at FF on run 35, the clean-checkout run of ``bb8bcc7``; run 32 had
       missed by 4.3 ps on the same path after another detailed route
     - crinoid_fdb 35 whole sign-off run (SIGNOFF PASS)
   * - Flat timing of the routed assembly, clean-checkout run
     - Open. Setup -3.8 ps at SS in ``func`` on ``res_ready`` into
       ``u_egress.u_out_buffer.res_data[69]`` and ``[70]`` (TNS -7.1 ps),
       which the top's own timing reads at +10.1 and +10.5 ps, since flat
       timing refers the port budgets to the mean clock arrival of every
       register, the partitions' included
     - ``make flat-timing`` in run 35
   * - M3 spacing at the grid's via stacks
     - Open. M3.S.2: signal M3 wires 21 nm from the 34 nm side of each
       M2-to-M5 stack's M3 pad, where 25 nm is asked. 904 markers in
       fdb_bank, 760 in fdb_tree and 1,387 at the top's own stacks. An M3
       keep-out around the pads routed the partitions clean, but the top
       on them did not converge in global route, so the flow does not
       carry it yet
     - run 36 (``runs/top_route_11.rst``)
   * - Grid strap below minimum width at the top's north-west corner
     - Closed. The grid stage removes such straps, and the top's grid
       check over the whole die passes (18,613 straps, 53,497 vias); the
       drc check's draw with ``--seed 12``, which covers that corner, has
       no M7.W.1 or V7.AUX.1 marker
     - run 36
   * - Top sign-off record
     - Closed. Run 35's whole sign-off run passed its record check against
       run 31's figures in ``runs/signoff.csv``
     - crinoid_fdb 35 whole sign-off run
   * - Top clock-domain crossings
     - Closed. Passes (7 of 7) with the corrected chain stage.
     - crinoid_fdb 26, 27 and 28 whole sign-off runs
   * - Flat timing of the routed assembly, per port
     - Closed. Passes: setup +1.8 ps at SS in ``func`` (``res_ready`` into
       ``u_egress.u_out_buffer.res_data[33]``), hold +4.1 ps at FF, every
       partition port group met (``evt_`` +5.9 ps, the banks' ``rst_n``
       +92.7 ps, ``fres_`` +20.4 ps), ``shift`` met. Each port's slack is in
       the flat timing's port table. The figures rest on a typical-only
       SRAM model.
     - crinoid_fdb 28
   * - Timing ECO on the routed top
     - Closed. The stage runs in the flow without hand edits, and in run 31
       routed its changes to 0 violations, with 34,207 of the untouched nets
       keeping their wires
     - crinoid_fdb 31
   * - Bank hold margin in flat timing
     - +4.1 ps alone and +4.1 ps flat
     - fdb_bank 7, flat timing of crinoid_fdb 28
   * - M8 and M9 power over the PLL keep-out
     - Present. To be cleared only if the PLL needs those layers.
     - crinoid_fdb 26
   * - SRAM timing and power
     - Typical model only, derated by 10%, so every SRAM figure is an
       estimate
     - all levels
   * - SRAM layout
     - Empty cells in every GDS, to be merged at the chip level
     - all levels
