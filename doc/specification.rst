Crinoid-FDB specification
=========================

Crinoid-FDB is the learning and forwarding unit of a campus and metro switch
that bridges customer traffic over a shortest-path-bridging backbone (SPBM).
It sits behind the parser and serves 24 x 10G and 4 x 100G customer ports.
Every clock it takes one descriptor, looks up the customer destination address
(C-DA) in a hashed customer table, learns the customer source address (C-SA),
and resolves the forwarding result through the tree tables. The result goes
to the traffic manager.

The unit is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). It has a top level, four copies of a bank partition and one tree
partition, 52 SRAMs, and about 119,000 placed cells by the first estimate
(about 141,000 routed, with the hold, clock and repair buffers; see the
planned sizes below).
What is seen at the ports and registers is given in the Crinoid-FDB interface
document, which is the reference for verification.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
     - Cells (plan)
   * - Top
     - ``crinoid_fdb``
     - 1
     - none
     - 21,700 own
   * - Bank partition
     - ``fdb_bank``
     - ``u_bank0`` to ``u_bank3``
     - ``WAYS`` + 2 x ``fakeram_256x64``
     - 17,200 each
   * - Tree partition
     - ``fdb_tree``
     - ``u_tree``
     - 8 x ``fakeram_256x128``, 4 x ``fakeram_256x64``
     - 9,800

``WAYS`` is the number of ways per bank. It is 8 by plan and may be 6 to 8.
It is set inside ``fdb_bank``, never overridden at the top, and the table
capacity is ``WAYS`` x 1,024 entries. Throughput does not depend on it.

Normal operation
----------------

A descriptor carries the C-DA, the C-SA, a 12-bit service index, the source
(a local port or a remote backbone bridge) and a tag. The customer key of an
address is {service index, MAC}. A fixed hash of the key selects one of four
banks and one of 256 sets in it.

Each descriptor makes two bank requests. The DA lookup goes straight to its
bank in a fixed slot and never waits, because there is at most one DA lookup
a clock. The SA learn enters the bank's low-priority queue and uses a bank
SRAM cycle that no DA lookup uses. Aging steps and software table operations
wait in the same queues. A bank sees a DA lookup in a quarter of its cycles
and about 0.28 other requests a clock on uniformly hashed traffic, so the
queues stay short.

In parallel the top reads the service entry from the tree (valid, tree,
I-SID). When the DA response returns, the top sends the forwarding lookup to
the tree, which reads the next-hop table for {tree, bridge} and the bridge
address table for a remote destination, and the tree's flood mask and B-VID.
The top assembles the result and queues it for the traffic manager.

Customer entries hold the index of the backbone bridge behind which the
station was learned, not a port. On a topology change software rewrites the
next-hop rows of the affected trees, and no customer entry is flushed.

Pipeline
--------

A station is the register loaded at the end of its cycle, and the ``desc_``
handshake is in cycle 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Station
   * - 1
     - top
     - Descriptor port register; admission credit taken
   * - 2
     - top
     - DA and SA hash; service lookup sent to the tree
   * - 3
     - top
     - DA issued to its bank; SA into that bank's queue; issue registers drive ``req_``
   * - 4
     - bank
     - Request port register
   * - 5
     - bank
     - SRAM read (every key and result SRAM of the set)
   * - 6
     - bank
     - Per-way compare into the hit vector; result rows registered
   * - 7
     - bank
     - Hit select, in-flight write forwarding, learn decision; ``rsp_`` and ``evt_`` registers
   * - 8
     - top
     - DA response capture
   * - 9
     - top
     - Merge with the descriptor fields; ``fwd_`` issue register
   * - 10
     - tree
     - Forwarding port register (the service result, read in cycles 3 to 5, waits here)
   * - 11
     - tree
     - Next-hop and bridge address SRAM read
   * - 12
     - tree
     - Lane select; ``fres_`` register
   * - 13
     - top
     - Result capture and assembly
   * - 14
     - top
     - Output buffer and result port register

Every descriptor takes 14 cycles, bank conflicts included, against the
traffic manager's limit of 18. The limit is set by the depth of the traffic
manager's descriptor buffer. Up to two stations may be added where placed
timing calls for them, but only to every bank alike, so the farthest bank gets
no extra ones.

Units
-----

Top
~~~

* Ingress: the descriptor register, the hash, and admission. A credit of the
  pool of 20 is taken at the ``desc_`` handshake and returned in the cycle
  after the ``res_`` handshake, so it can be taken again from the second
  cycle after it.
* Request crossbar (2 x 4): the DA lookup goes to its bank's issue register in
  cycle 3, and the SA learn to that bank's queue (8 entries). A queue issues
  in cycles with no DA lookup for its bank, against the bank's 4 credits.
* Learn and aging arbiter: aging steps and software operations join the
  queues. Admission stops while a queue has no room for the SA learns still in
  flight. A queue head or a pending bank write that has waited 16 cycles, or a
  tree maintenance access that has waited 32, makes the arbiter insert one
  ingress bubble, and it repeats until the request is served.
* Response crossbar (4 x 2): output 0 carries the DA response, at most one a
  clock and in descriptor order, because every bank has the same latency.
  Output 1 carries events to the counters and the command engine.
* Egress: result assembly, the output buffer of 20 results, and the ``res_``
  handshake. The DA path never stops, so ``res_ready`` low only fills the
  buffer and then stops admission through the credits. A result passes
  straight into the port register when that register is free and the queue
  is empty. It is written into the queue's next entry whenever the port
  register or the queue is occupied, and kept there only if it did not pass
  straight through, so the queue's clock gates never wait for ``res_ready``.
  The queues of the egress and of the request issue read their head
  through a one-hot read pointer, with no decoder ahead of the read mux.
* Control: the AHB-Lite slave on ``hclk``, one request and acknowledge
  handshake with held data into ``clk``, the ``clk`` registers, the command
  engine, eleven event counters that take up to four events a clock, and the
  aging step generator. A register access takes one ``clk`` cycle, in which
  a write takes effect and each unit's read word is registered in a station
  beside the unit. The held read data copies the stations, and the
  acknowledge rises, in the cycle after. The stations keep the read select
  and the read data from crossing the channel between ``u_bank1`` and
  ``u_bank3`` twice in one cycle, which missed setup by 141.8 ps in the
  first routed top. A write to CMD sets the busy flag and the status in its
  access cycle, and the command engine issues the command to a bank or to the
  tree from a station one cycle later: the decode of the write reached the
  request gate, the bank command registers and the tree's request in one
  cycle and crossed ``u_bank1`` up to four times (-134.6 ps at global route
  in top run 21). Software sees no difference, since a new access needs at
  least four cycles of the handshake. The access's write flag, index and
  write data are captured in four copies. One serves the command engine's
  command side (CMD, ADDR and SRC), one its data side by the tree (the key,
  the write data words and the read word), one the aging unit and one the
  counters. Each copy has a clock gate of its own, so that synthesis keeps
  it, and each unit decodes its writes from its own copy beside it. With one copy, the shared write decode was placed
  by the tree, and the aging timer's load crossed the channel between
  ``u_bank1`` and ``u_bank3`` out and back (-65.3 ps at SS in top run 24).

Bank partition
~~~~~~~~~~~~~~

A bank holds ``WAYS`` key SRAMs, one per way, with {valid, service, MAC} in
each row, and two result SRAMs whose rows hold 16 bits for each of four ways
{static, source kind, source index}. The hit bits, 256 x ``WAYS``, are flops.
The bank compares all ways in parallel, learns into the lowest invalid way,
relearns a moved station in place unless the entry is static, and runs aging
steps. Its writes wait in a four-entry queue and go to the SRAMs in cycles
with no request. The bank behaves as if it executed its requests one at a time
in arrival order, because every decided write, queued or written after a
younger request's SRAM read, is forwarded into that request's decision.

The result SRAMs have no write mask, so a write of one way's result is a
read-modify-write of a row shared by four ways. The row is formed from the
forwarded view of the set, so two writes to one set in flight merge.

Tree partition
~~~~~~~~~~~~~~

The tree holds the service table (four ``fakeram_256x128``, 4,096 entries of
32 bits), the next-hop table (four ``fakeram_256x128``, 16 trees x 1,024
bridges of 8 bits), the bridge address table (four ``fakeram_256x64``, 1,024
entries) and, for each of 16 trees, a flood mask and a B-VID in flops. Only
the addressed SRAM of a table is enabled by a lookup, so a maintenance access
uses an SRAM in a clock when no lookup enables it. Maintenance data never
enters the lookup pipeline. Software writes and reads whole rows, so the tree
needs no read-modify-write.

Resets and initialization
-------------------------

``rst_n`` and ``hresetn`` are asynchronous at the pins. Each has a reset
synchronizer in the top (two ``DFFASRHQNx1`` cells) that asserts at once and
releases after two edges of its clock, and is bypassed by ``test_mode``. The
synchronizers are kept out of the scan chains, because ASAP7 has no scan flop
with an asynchronous reset and a synchronizer in a chain would make the reset
depend on shifted data. Every other register is scanned and uses a synchronous
reset behind the synchronizer. The partitions receive the synchronized
``clk`` reset and take it as a synchronous input.

After ``rst_n`` is released, the banks and the tree clear every table row in
256 cycles, all SRAMs of a row in parallel, and ``desc_ready`` stays low until
every partition has finished. The outputs that could start a transfer
(``desc_ready``, ``res_valid``, the banks' ``crd_`` and the partitions' valid
outputs) are gated by the synchronized reset, so they fall with the reset pin.
The minimum reset lengths and what a reset of one domain alone does are given
in the interface document.

Clocking
--------

``clk`` enters near the PLL at the south-east corner. The partitions' clock
pins are fed by a trunk of their own from the port, up the spine to the four
banks and across to the tree, with a buffer at each pin. The top's registers
and clock gates get a balanced tree from the same port. Inside a partition the
SRAM clock pins hang on the register tree. ``hclk`` reaches only the AHB
slave and its side of the handshake. The clock gates are ``ICGx1`` cells
behind the ``fdb_clock_gate`` wrapper, with the test enable driven by
``scan_en``. A clock gate whose registers spread over more than one 45 um
square is copied for each square that holds at least eight of them, so that
its own tree stays short and its enable keeps most of the cycle. The copies'
test enables get a buffer tree of their own after the clock tree is built.

The latency is planned across the levels as one balance at the registers:

* A bank's registers sit 315.6 ps (SS) and 192.0 ps (FF) behind its clock
  pin, and the tree's 211.8 ps and 131.0 ps, as their routed views give.
* The trunk from the ``clk`` port to the banks' pins crosses the die from
  the south-east corner, so the banks' registers come last. The top's tree
  and the tree partition's branch are delayed by whole buffer stages until
  their registers' mean arrival meets the banks' at SS, and the tree
  partition's branch is checked at FF as well.
* Each branch of the top's tree (a clock gate with everything below it, or a
  leaf that drives only registers) is delayed to a common target, the
  median of the top's registers raised to meet the banks, at most the 95th
  percentile. A clock gate fed from across the bank column is clocked from
  its own side first.
* The port registers, on the west, east and north edges, are held as one
  group within 50 ps of the mean of the top's registers at SS, TT and FF.
  Leaves and buffers whose slew exceeds the limit are split along their
  spread.
* Clock nets between the spine and the tree are led through the channel
  between ``u_bank1`` and ``u_bank3`` before the balancing, so that the
  balance sees their length.

On the routed partitions' views the top's clock tree stage and its routed
sign-off run gave these figures (run crinoid_fdb 22; the clock tree stage's
are estimates on placement with M5 clock wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean arrival at the top's registers, clock tree stage
     - 697.2 ps
     - 440.7 ps
   * - Mean arrival at the top's registers, routed
     - 700.1 ps
     - 450.2 ps
   * - Banks' registers against the top's mean, routed
     - -6 to -2 ps
     - -1 to +2 ps
   * - Tree's registers against the top's mean, routed
     - -32 ps
     - -27 ps
   * - Port registers against the top's mean, clock tree stage
     - -11.3 to +29.1 ps
     - 
   * - Port registers over 50 ps, sign-off run
     - 1 of 305 (146.4 ps)
     - 2 of 305 (134.2 ps)

The one late port register (``u_ctrl.u_cmd.key_high[26]``) lies behind the
command key's clock gate. Why that branch ends 146 ps late has not been
traced yet.

The insertion is set by the banks: the trunk to their pins takes about
380 ps at SS before their own 315.6 ps. A shorter trunk would need the
``clk`` entry nearer the banks, which the PLL's place fixes.

The two clocks cross only through the handshake: three single-bit signals
(request, acknowledge and the ``clk`` ready flag) through two-stage
synchronizers, and data that is held stable while they are asserted.

Handshake and bank pipeline rules
---------------------------------

These rules were settled while the two Murphi models were written, and each is
checked by a model.

* The request, acknowledge and ready synchronizers have no reset. If
  ``hresetn`` cleared them, the first access after it would get ERROR although
  ``clk`` was ready.
* The ``hclk`` side raises the request only while the synchronized acknowledge
  is low, and after ``hresetn`` it raises none until it has seen it low.
* The held request is loaded when the request rises and is kept through
  ``hresetn``. The held read data is kept through ``rst_n``.
* The ``clk`` side raises the acknowledge one cycle after the access, and
  only while it still sees the request. Otherwise an access whose request
  ``hresetn`` cleared could be acknowledged late enough for the first
  access after the reset to take its acknowledge and read data.
* If the synchronized acknowledge and a low ready flag arrive in the same
  ``hclk`` cycle, the access is answered ERROR.
* The ready flag must stay low for at least 15 ``clk`` cycles after ``rst_n``
  falls, or a withdrawn access could be taken as done. The minimum reset of 8
  cycles and the sweep of 256 give this.
* ``hresetn`` must last at least 3 ``hclk`` cycles inside, which its minimum of
  4 covers.
* A decided bank write joins the pending write queue at the end of its decision
  cycle, and reaches the SRAMs in a later cycle in which no request reads them.
* A decision sees its own SRAM data, then the write done in the cycle after
  its read, then every queued write, oldest first. A result-row write carries
  the whole row from that view.
* Two credits can finish in one cycle (a decision that writes nothing and a
  write that reaches the SRAMs). The bank counts what it owes and returns one
  a cycle.
* Hit bits are flops written at the decision, so they need no forwarding.
* The top sees a pending bank write only as a credit not yet returned. It
  inserts a bubble when a queue head has waited 16 cycles, or when a credit
  has been out for 16 cycles with none returned while a DA lookup takes every
  slot. Without bubbles, a DA lookup in every cycle deadlocks the bank.

The handshake model covers two accesses to one 1-bit register, either reset at
any time and clock ratios of 2 to 3 ``clk`` edges an ``hclk`` edge; the
two-cycle ERROR response is one step in it. The bank model covers one set, two
ways sharing one result row, three keys and two sources, with the top's queue
cut to one entry and the bubble wait to 2 cycles. Each model runs in under
three minutes (``make model``), and ``make model-faults`` runs 13 wrong variants,
every one of which must fail.

Test
----

Full scan with four chains on ``clk`` and one on ``hclk``. Each partition
carries four chains on its own scan ports, and the top strings the
partitions' chains together with its own flops. In the ``shift`` mode both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Floorplan
---------

The top outline is a 1.6:1 rectangle on the row and site grid, n rows of
0.27 um by 8n sites of 0.054 um. The first cut is n = 1067, 460.944 x
288.090 um. The banks form a 2 x 2 array in the west and centre. ``u_bank0``
(north-west) and ``u_bank2`` (south-west) are placed R0, and ``u_bank1`` and
``u_bank3`` are mirrored about the vertical axis (MY). A bank's pins sit at
the middle of its east edge, so all four pin fields face a vertical spine of
top logic between the two bank columns, with the crossbar at the spine's
centre. The tree is east of the bank array, above the PLL keep-out, with its
pins on its west edge facing the spine, and an egress strip runs along the
east edge. Descriptors enter on the west edge and reach the spine through the
channel between ``u_bank0`` and ``u_bank2``. Results leave at the north end of
the east edge. Over a partition only the vertical M7 is free and the keep-out
closes the way south of the tree, so the result bus runs through the channel
north of the tree, and the egress strip holds cells only beside the result
pins. The AHB block sits at the north end of the spine under the AHB pins.

Every signal between the spine and the tree crosses the east bank column in
the channel between ``u_bank1`` and ``u_bank3``, which keeps no rows. The
global route stage puts a buffer in the tree's channel at that channel's
height on each such net that would otherwise be routed as a piece lying north
or south of it, so that global routing leads it through the channel. The
west channel keeps rows only within 12 um of the descriptor pins and 60 um of
the spine, and the edge margin beside the west banks keeps none.

The tree's 121 ``fres_`` pins stay on its west edge with its other pins, and
the result bus wraps round the tree's north end. The flat timing of the
first routed assembly gave the ``fres_`` group +61.9 ps of setup at SS
(``fres_nh_valid``) and -34.0 ps of hold at FF (``fres_bmac[32]``), so the
bus is short for hold rather than long for setup. Pins on the north or east
edge would shorten it further and would move the tree's pin field away from
the channel plan above, which the top's global route now meets without
overflow. The hold miss is taken by the rebudget instead (see Budget
record).

The PLL keep-out is 40 x 40 um at the south-east corner. It holds no cells and
no routing on M1 to M7. No bank overlaps it, and plain channels between
partitions are at most 12 um.

Sizes
~~~~~

A ``fakeram_256x64`` is 16.72 x 42.00 um (702 um2) and a ``fakeram_256x128``
is 16.72 x 84.00 um (1,404 um2). At an average of 0.12 um2 a cell, the plan's
areas are:

.. list-table::
   :header-rows: 1

   * - Level
     - SRAM area
     - Cell area
     - Utilization at freeze
     - Core area
   * - Bank
     - 10 x 702 = 7,022 um2
     - 22,000 x 0.12 = 2,640 um2
     - 54%
     - 17,900 um2, about 132 x 135 um
   * - Tree
     - 8 x 1,404 + 4 x 702 = 14,045 um2
     - 19,000 x 0.12 = 2,280 um2
     - 52%
     - 31,400 um2, about 140 x 225 um

The bank arranges its SRAMs in columns whose pin edges face logic channels,
with each way's comparator at its SRAM's pins and the select, hit-bit and port
logic next to the pin field. The tree arranges its twelve SRAMs in four
columns of two ``256x128`` and one ``256x64``. Every fakeram input needs about
50 ps of hold, so address and write data are shared by a table's SRAMs with
the hold delay ahead of the fan-out.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7, and over the partitions only on M7. Power is fed at the
bump sites on M9 and carried down by M8, M7 and the partitions' M6 pins. M7
runs in VSS and VDD pairs at 10 um, one pair on the tree's centre line, so
that every bank's centre line is within 5 um of a pair. M8 carries no signals, so it runs 1.8 um straps at 6 um for each rail.
M9 runs in pairs of 1.8 um straps at 40 um, placed so that every partition's
centre line is within about 8 um of a pair, and each M9 strap holds one bump
every 40 um, the two rails staggered by 20 um. Each bump is a 16 um pad, so
the IR run feeds a bump at five points along its strap.

The sign-off IR run draws a hardened partition's current at the middle of
each of its M6 supply pins, which span the partition's width, so all of it
enters on the partition's centre line. With the first grid (M8 and M9 at
1.6 um and 40 um, M7 evenly spread) the routed top dropped 3.90% on VDD and
4.88% on VSS, mostly in M8 and M7 carrying current sideways to those lines,
and VSS was worse because its M9 straps lay 18 to 22 um from the centres of
``u_bank0`` and ``u_bank2`` against 2 um for VDD. A model of the grid in
OpenROAD's analysis gave 4.04% and 4.98% for the first grid on the budget
abstracts, and 1.63% and 1.91% (worst in ``u_bank3``) for this one on the
routed partitions' views. These are estimates, until the sign-off run of the
routed top. A pair of M7 straps of the banks' own on each bank's centre
line took the model on the budget abstracts to 1.03% and 1.17%, but left M6
in the strip north-west of ``u_bank0`` without M7, which pdngen could not
repair. A partition's IR run is fed at the M6 to
M7 vias of the copy with the fewest of them (``make top-sources`` writes both
sets of points). The M7 pitch follows from the bank's own drop fed that way:
3.7% at 40 um and 1.3% at 20 um, against its share of 1%.

The static IR drop limit of 3% per rail is shared: 1% inside a partition and
2% at the top. A partition's IR run is fed only at the top's via points, so
the two shares add up. The SRAM power used for IR is 1.2 mW per ``256x64`` and
2.0 mW per ``256x128`` at one access a cycle, so the SRAMs alone take
4 x 10 x 1.2 = 48 mW in the banks and 8 x 2.0 + 4 x 1.2 = 20.8 mW in the
tree. The top's mesh carries all of it.

Timing budgets
--------------

The top's port budgets are fixed by the specification: descriptor ports
400 ps outside, result ports 500 ps, AHB ports 1.1 ns on ``hclk``, with
30 ps setup and 8 ps hold uncertainty and 5% on-chip variation.

The partition ports are budgeted as follows before the one rebudget. A
partition input is launched by a top register at the spine (clock to output
about 50 ps at SS) and crosses up to 150 um of buffered wire (about 100 ps),
so 400 ps is given to the outside and 570 ps to the inside, where the port
register and any hold buffers sit. A partition output leaves a port register
(about 80 ps inside) and crosses the wire and the response crossbar's
four-to-one select into a top register (about 250 ps), so 500 ps is given to
the outside. The same numbers hold for every bank instance, so the farthest
bank must close on the budgets of the nearest.

Trial synthesis
~~~~~~~~~~~~~~~

The first synthesis of every level, with scan flops and clock gates, gave
these counts (ORFS synthesis at the WC corner, LVT, RVT and SLVT libraries):

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - Flops
   * - Bank (``WAYS`` = 8)
     - 22,000
     - 17,197
     - 16,771
     - 3,414
   * - Tree
     - 19,000
     - 9,640
     - 10,254
     - 1,318
   * - Top, own logic
     - 12,000
     - 21,249
     - 23,089
     - 7,584

A bank at 8 ways is below the estimate of 22,000, so ``WAYS`` stays at 8, the
value nearest to it, and the table holds 8,192 entries. The top is larger
than planned because its 20-result output buffer and four 8-entry queues are
flops. It stays under its ceiling of 24,000 cells. The tree has fewer cells
than planned because software writes whole rows and the tree needs no
read-modify-write. The core areas above were kept for the first placement,
which measured 54.0% in the bank and 52.0% in the tree. The top outline
derived from the partitions, the 10.9 um channels, a 30.4 um spine and an
8.9 um egress strip is n = 1056 rows, 456.192 x 285.120 um.

Planned sizes
~~~~~~~~~~~~~

The first estimates (12,000 cells of the top's own logic, 22,000 in a bank
and 19,000 in the tree) are replaced by the synthesized counts of the frozen
RTL, with what makes them up. Nothing was added or removed to meet an
estimate. The routed counts add the buffers that placement, the clock tree,
hold repair and the channels put in, and the well taps and end caps.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Made up of
     - Routed
     - Added after synthesis
   * - Top, own logic
     - 21,653
     - 7,733 flops: the request crossbar's four 8-entry queues (3,092), the
       output buffer's 20 entries of 100 bits and its result register
       (2,044), the counters (778), the command unit (657), the response
       crossbar (339), ingress (287) and the AHB, access and aging units
       (236); about 13,900 gates
     - 33,457 (crinoid_fdb 20, with 5,689 taps and end caps)
     - 6,751 hold buffers, 1,692 placement and 342 fan-out buffers, 1,130
       wire buffers, 345 channel buffers, 2,524 clock buffers and delay
       stages
   * - Bank (``WAYS`` = 8)
     - 17,225
     - 3,414 flops and the way comparators, hit array and port logic
     - 23,640 (bank sign-off run)
     - 3,910 hold buffers, mostly on scan links
   * - Tree
     - 9,804
     - 1,319 flops and the table address, write and result logic
     - 12,955 (tree sign-off run)
     - hold, clock and repair buffers

The top's own count is within its ceiling of 24,000 x 1.5 at synthesis. The
tree is smaller than first estimated because software writes whole rows and
no read-modify-write is needed. A bank already has ``WAYS`` at 8, its
largest value.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit ``ce51795``. From then on an RTL change cites
the report, review finding or failing test that calls for it, and CI runs
coverage as well as the bench and its mutants. Three changes have followed:
the read stations of the register access (commit ``fe0ffad``), from the setup
miss of the access port's read data on the first routed top (review rows R16
and R19), the command engine's issue station, from the setup miss of the
command write's decode at global route in top run 21 (review row R23), and
the access copies for each unit, from the setup miss of the access write
decode in top run 24 (review row R24).

At freeze the partitions keep the cores of their first placement, on which
the project's own check measures 54.0% in the bank (17,984 um2 core,
135.378 x 137.160 um die) and 52.0% in the tree (29,706 um2 core,
134.082 x 227.340 um die). The top outline follows from them, with the
channels, the spine and the egress strip, on the row and site grid:

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (um)
   * - Edge margin
     - 2.052
   * - ``u_bank0`` and ``u_bank2``
     - 135.378
   * - Spine
     - 30.942
   * - ``u_bank1`` and ``u_bank3`` (MY)
     - 135.378
   * - Channel west of the tree
     - 10.800
   * - ``u_tree``
     - 134.082
   * - Egress strip
     - 14.472

The rows hold 2.112 um below the banks, two banks of 137.160 um with a
10.872 um channel between them, and 2.136 um above. The die is n = 1072 rows
of 0.27 um by 8n sites of 0.054 um, 463.104 x 289.440 um (1.6:1), an area of
134,041 um2. The spine takes what the row length leaves after the banks, the
tree and a 14.5 um egress strip sized for its logic at 30% utilization.

Budget record
~~~~~~~~~~~~~

The partition port budgets are given against the mean clock arrival at the
partition's registers. The one rebudget was made from the flat timing of the
first routed assembly (the flat timing record of commit ``ea08dea``), which
times every bank instance and the tree under the top's constraints. Each budget covers the worst
instance, so every bank closes on the one bank constraint file. The flat
figures rest on the typical-only SRAM model derated by 10%, so they are
estimates.

A hold budget is the time after the mean clock arrival before which an
output must not change (an output delay of minus that time, at the fast
corner). It is the worst flat hold miss of the group plus 16 ps, which covers
the 4 to 6 ps by which a partition's hold reads worse flat than alone and
leaves about 10 ps for the top's later clock changes. Every group whose flat
slack was positive keeps its budget.

The bank's ``rsp_`` and ``evt_`` outputs are the exception. A hold delay at
FF costs about 3.4 times as much at SS, and with 130 ps of hold the bank's
repair left ``evt_data`` 63.6 ps short of its 500 ps setup budget. Those
outputs hold 80 ps, and the top's clock plan must take the remaining 50 ps
by clocking its port registers no later than the partitions' registers at
FF (see Clocking).

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Flat slack (setup at SS, hold at FF)
     - Before the rebudget
     - After the rebudget
   * - ``fdb_bank``
     - ``req_`` in
     - +337.4 ps, +30.3 ps
     - 400 ps outside, 0 ps minimum
     - unchanged
   * - ``fdb_bank``
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` in
     - +181.3 ps, +78.3 ps
     - 400 ps outside, 0 ps minimum
     - unchanged
   * - ``fdb_bank``
     - ``rsp_`` out
     - +398.9 ps, -114.0 ps
     - 500 ps outside, 0 ps hold
     - 500 ps outside, 80 ps hold
   * - ``fdb_bank``
     - ``evt_`` out
     - +313.5 ps, -112.9 ps
     - 500 ps outside, 0 ps hold
     - 500 ps outside, 80 ps hold
   * - ``fdb_bank``
     - ``crd_`` out
     - +181.3 ps, -14.0 ps
     - 500 ps outside, 0 ps hold
     - 500 ps outside, 30 ps hold
   * - ``fdb_bank``
     - ``scan_out``
     - +268.0 ps, +78.3 ps
     - 500 ps outside, 0 ps hold
     - unchanged
   * - ``fdb_tree``
     - ``svc_``, ``fwd_`` in
     - +20.2 ps, +105.5 ps
     - 400 ps outside, 0 ps minimum
     - unchanged
   * - ``fdb_tree``
     - ``mnt_req_`` in
     - +190.8 ps, +32.2 ps
     - 400 ps outside, 0 ps minimum
     - unchanged
   * - ``fdb_tree``
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` in
     - -20.3 ps, +187.9 ps
     - 400 ps outside, 0 ps minimum
     - unchanged
   * - ``fdb_tree``
     - ``fres_`` out
     - +61.9 ps, -34.0 ps
     - 500 ps outside, 0 ps hold
     - 500 ps outside, 50 ps hold
   * - ``fdb_tree``
     - ``mnt_rsp_``, ``mnt_req_ready`` out
     - -20.3 ps, -72.0 ps
     - 500 ps outside, 0 ps hold
     - 500 ps outside, 90 ps hold
   * - ``fdb_tree``
     - ``scan_out``
     - +239.8 ps, -12.9 ps
     - 500 ps outside, 0 ps hold
     - 500 ps outside, 30 ps hold

The setup miss of -20.3 ps on the tree's ``rst_n`` and ``mnt_req_ready`` is one
path: the top's reset synchronizer through ``u_tree/rst_n`` and the tree's
output gating into the top's maintenance logic. The tree's constraints cut
the reset's paths to its outputs, for the reason given there, and the flat
run now applies the same cut at each instance's pins, so no output budget
was tightened for it.

Verification
------------

The reference model and the self-checking top-level testbench are written
from this specification and the interface document. The testbench checks
every result and counter against the model, and one of its runs is the
sustained workload that measures throughput and latency and gives the
activity for power. Order-free outcomes are accepted only where the interface
document calls the order free. Two Murphi models check the clock-domain
handshake under either reset and the bank pipeline with its forwarding
against a sequential reference, at the smallest size at which requests
collide.

Two directed checks reach cases that random traffic leaves out. The
``swtable`` run reads one bank entry while an SA learn to the same bank is
offered at 32 successive ``clk`` offsets from the read, so that at one of
them the learn takes the request slot just ahead of the read. It does this
for a learn of a new key into another set and for a relearn of the entry
read, and checks every read against the model. The ``reset_core`` run makes
a bank read of the last way just before it drops ``rst_n``, and then expects
CMD to read 0, its reset value in the AHB-Lite registers section of the
Crinoid-FDB interface document.
