Crinoid-FDB interface
=====================

This document gives what is seen at the ports and registers of every level of
Crinoid-FDB. A testbench can be written from it alone. Times are in cycles of
``clk`` unless a table says ``hclk``. A signal is sampled on the rising edge of
its clock, and "cycle n" means the clock period that ends with edge n.

Top level ports
---------------

The top level is ``crinoid_fdb``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``desc_valid``
     - in
     - 1
     - clk
     - Descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - clk
     - Descriptor accepted when both are high
   * - ``desc_data``
     - in
     - 128
     - clk
     - Descriptor, layout below
   * - ``res_valid``
     - out
     - 1
     - clk
     - Result valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - Traffic manager accepts the result
   * - ``res_data``
     - out
     - 128
     - clk
     - Result, layout below
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - both
     -
     - hclk
     - AHB-Lite slave, see below
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode: reset synchronizers bypassed, clock gates open
   * - ``scan_in``
     - in
     - 5
     - clk, hclk
     - Chains 0 to 3 on ``clk``, chain 4 on ``hclk``
   * - ``scan_out``
     - out
     - 5
     - clk, hclk
     - Chain outputs

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]`` and ``ahb_hready`` (inputs), and ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata[31:0]`` (outputs).

In the ``func`` mode ``scan_en`` and ``test_mode`` are 0. In the ``shift``
mode both are 1 and both clocks run at 100 MHz.

Descriptor and result
---------------------

.. list-table:: Descriptor (``desc_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:0
     - C-DA
     - Customer destination MAC address. Bit 40 is the group bit.
   * - 95:48
     - C-SA
     - Customer source MAC address. Bit 88 is its group bit.
   * - 107:96
     - Service index
     - Index into the service table
   * - 108
     - Source kind
     - 0 for a local port, 1 for a remote backbone bridge
   * - 118:109
     - Source index
     - Local port number (0 to 27) or bridge index (0 to 1023)
   * - 127:119
     - Tag
     - Returned unchanged in the result

.. list-table:: Result (``res_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - Kind
     - 0 local unicast, 1 remote unicast, 2 flood, 3 discard
   * - 6:2
     - Egress port
     - Local port for a local unicast, next-hop port for a remote unicast, else 0
   * - 34:7
     - Flood mask
     - One bit per local port for a flood, else 0
   * - 82:35
     - B-DA
     - Backbone destination address for a remote unicast or flood, else 0
   * - 94:83
     - B-VID
     - Backbone VLAN of the service's tree for a remote unicast or flood, else 0
   * - 118:95
     - I-SID
     - Service instance of the service, 0 for a discard
   * - 127:119
     - Tag
     - The descriptor's tag

Forwarding function
-------------------

The customer key of an address is {service index, MAC}, 60 bits, with the
service index in the upper 12 bits. The hash of a key ``k`` is 10 bits::

    h = rotl10(k[9:0], 0) ^ rotl10(k[19:10], 1) ^ rotl10(k[29:20], 2)
      ^ rotl10(k[39:30], 3) ^ rotl10(k[49:40], 4) ^ rotl10(k[59:50], 5)

where ``rotl10(x, n)`` rotates a 10-bit value left by ``n`` bits. The bank is
``h[1:0]`` and the set is ``h[9:2]``.

Each descriptor is resolved against the tables as follows.

1. The service entry of the service index is read. If it is not valid, the
   result is a discard.
2. The tree's flood mask and B-VID are read. If the source kind is local and
   the source index is below 28, the bit of the source port is cleared in the
   flood mask.
3. If C-DA is a group address, the result is a flood, and no bank lookup is
   made for it.
4. Otherwise the key {service index, C-DA} is looked up in the customer table.
   A miss gives a flood.
5. A hit on a local entry gives a local unicast to the port in the low five
   bits of the entry's source index, unless the descriptor came from that same
   local port (source kind local and the whole source index equal), which
   gives a discard. Software installs local entries with a source index below
   28, and descriptors from local ports carry a source index below 28.
6. A hit on a remote entry with bridge ``b`` reads the next-hop entry
   {tree, ``b``} and the bridge address entry ``b``. If both are valid the
   result is a remote unicast to the next-hop port, with the bridge address as
   B-DA. Otherwise it is a discard.

A flood has B-DA = {24'h011E83, I-SID}, the backbone service instance group
address. A local unicast has B-DA, B-VID and flood mask 0.

Learning and aging
------------------

Every descriptor whose C-SA is not a group address makes an SA learn of the
key {service index, C-SA} with the descriptor's source kind and index. The
learn is made whether or not the service entry is valid.

* If the key is found with the same source, its hit bit is set.
* If the key is found with another source and the entry is not static, the
  source is rewritten in place (a station move) and the hit bit is set.
* If the key is found in a static entry with another source, nothing changes
  (a refused move).
* If the key is not found, it is learned into the lowest invalid way of its
  set with its hit bit set. If no way is invalid, the learn is dropped.

An aging step for one set invalidates every entry that is valid, not static
and whose hit bit is clear, and then clears all hit bits of the set. The aging
sweep steps through the 1,024 sets of the four banks in the order of the step
counter ``s``: bank ``s[1:0]``, set ``s[9:2]``.

Ordering
--------

Each bank behaves as if it executed its requests one at a time, in the order
in which they arrive at its request port. The pipeline forwards every decided
write into the younger requests to the same set, so no request sees part of
another. SA learns, aging steps and software table operations reach a bank in
the order in which they were queued for it.

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - DA lookup against a queued SA learn of the same key
     - Order free. A DA lookup may overtake SA learns queued for its bank, so a
       descriptor that follows the first descriptor from a new station may be
       flooded. An SA learn is seen by every DA lookup of a descriptor
       accepted 512 cycles or more after the learn's descriptor.
   * - Two SA learns of one new C-SA in consecutive cycles
     - Exactly one entry is created. The second learn finds it.
   * - SA learn (station move) against an aging step of the same set
     - Executed in queue order. A relearn before the step sets the hit bit, so
       the entry survives the step.
   * - Software table operation against SA learns of the same key
     - Executed in queue order. Each outcome is that of some order of the
       operations, and never leaves two valid entries for one key.
   * - Two writes to one result row (four ways share a row)
     - Merged. Every write changes only its own way's 16 bits.
   * - Software tree write against lookups
     - Order free for descriptors in flight. Every descriptor accepted after
       the command has completed (``CMD.BUSY`` read as 0) sees the new entry.
       A lookup sees the old row or the new one, never part of each.
   * - Two keys in one set, set full
     - The learn is dropped and counted in ``LEARN_FULL``.
   * - Software add of a key into a full set
     - ``CMD.FLAG`` reads 0 and nothing changes.

Results leave in the order in which their descriptors were accepted.

Flow control
------------

``desc_ready`` is high when the core is out of reset and initialized, an
admission credit is free, no low-priority queue is near full, and no ingress
bubble is being inserted. The pool has 20 credits. A credit is taken at the
``desc_`` handshake and returned in the cycle after the ``res_`` handshake,
so it can be taken again from the second cycle after it, and the output
buffer holds 20 results, so ``res_ready`` low never loses a result. With
``res_ready`` high, ``res_valid`` rises exactly 14 cycles after the handshake
of its descriptor, and a descriptor can be accepted in every cycle.

``desc_ready`` is also low for one cycle (an ingress bubble) when a bank's
low-priority queue head or pending write has waited 16 cycles, or when a tree
maintenance access has waited 32 cycles. A bubble repeats until the request is
served. With at most one DA lookup a clock and uniformly hashed keys, bubbles
are rare.

A result is held on ``res_data`` with ``res_valid`` high until ``res_ready``
is high in the same cycle. ``desc_valid`` and ``desc_data`` may change in any
cycle in which ``desc_ready`` is low.

AHB-Lite registers
------------------

Only word transfers are supported. A transfer with ``ahb_hsize`` other than 2
(a word), or to an address not in the map, gets the two-cycle ERROR response.
``ahb_hburst`` and ``ahb_hprot`` are not used, and SEQ transfers are taken as
NONSEQ. An IDLE or BUSY transfer gets a zero-wait OKAY response.

Registers at or above 0x100 are held in the ``clk`` domain. An access to one
crosses through one request and acknowledge handshake, and its data phase is
extended until the acknowledge has returned (about 6 ``hclk`` cycles). While
``STATUS.CLK_READY`` is 0 such an access gets the ERROR response and a pending
one is withdrawn with ERROR. ID and STATUS answer after one wait state.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ID
     - R
     - hclk
     - 0x46444231
   * - 0x004
     - STATUS
     - R, W1C
     - hclk
     - [0] CLK_READY, [1] CLK_RESET_SEEN (write 1 to clear)
   * - 0x100
     - CTRL
     - RW
     - clk
     - [0] AGE_EN, [31:8] AGE_INTERVAL
   * - 0x104
     - CMD
     - RW
     - clk
     - Write: [3:0] OP starts a command. Read: [31] BUSY, [30] FLAG, [6:4] WAY,
       [3:0] OP of the last command
   * - 0x108
     - CMD_ADDR
     - RW
     - clk
     - Bank read: [1:0] bank, [9:2] set, [12:10] way. Tree: [9:0] index,
       [11:10] table
   * - 0x10C
     - CMD_KEY_LO
     - RW
     - clk
     - MAC[31:0]
   * - 0x110
     - CMD_KEY_HI
     - RW
     - clk
     - [15:0] MAC[47:32], [27:16] service index
   * - 0x114
     - CMD_SRC
     - RW
     - clk
     - [9:0] source index, [10] source kind, [11] static
   * - 0x120 to 0x12C
     - CMD_WDATA0 to 3
     - RW
     - clk
     - Tree row to write, word 0 is bits 31:0
   * - 0x130 to 0x13C
     - CMD_RDATA0 to 3
     - R
     - clk
     - Data of the last read command
   * - 0x140
     - CNT_SNAP
     - W
     - clk
     - Any write copies every counter into its snapshot at once
   * - 0x180 + 4i
     - CNT[i]
     - R
     - clk
     - Snapshot of counter i

A write to CMD while ``CMD.BUSY`` is 1, whatever its OP, gets the ERROR
response and is ignored.
Every register resets to 0 except ID and STATUS.CLK_READY, and the clk-domain
registers are reset by ``rst_n`` alone. A write to a read-only register gets
OKAY and changes nothing, and CNT_SNAP reads 0. An address whose bits 1:0 are
not 0 is not in the map. Only the defined bits of CTRL, CMD_ADDR, CMD_KEY_HI
and CMD_SRC are stored, and the others read 0.

A command copies its inputs in the cycle after CMD is written, and CMD.BUSY
is 1 from the write on, so writes to CMD_ADDR, CMD_KEY, CMD_SRC or CMD_WDATA
while it is busy do not change it. FLAG and WAY
are cleared when a command starts. A BANK_READ gives FLAG = 1 and WAY = the
way read. An ignored OP leaves CMD as it was.

STATUS.CLK_RESET_SEEN is set in every ``hclk`` cycle in which the
synchronized CLK_READY is 0, so it reads 1 after power-up, and a write of 1
clears it only once CLK_READY is 1. ``hresetn`` clears it.

With CTRL.AGE_EN set, an aging step is due every AGE_INTERVAL clocks (0 acts
as 1), counted from the CTRL write. A CTRL write restarts the interval, and
only ``rst_n`` clears ``s``. At most one step waits for its queue, and
a step that falls due while one waits is not made, so a sweep never skips a
set and only runs slower.

.. list-table:: Commands (``CMD.OP``)
   :header-rows: 1

   * - OP
     - Command
     - Inputs
     - Result
   * - 1
     - BANK_READ
     - CMD_ADDR bank, set, way
     - CMD_RDATA0 = MAC[31:0]; CMD_RDATA1 = [15:0] MAC[47:32], [27:16]
       service; CMD_RDATA2 = [9:0] source index, [10] kind, [11] static,
       [12] hit, [13] valid; CMD_RDATA3 = 0
   * - 2
     - BANK_ADD
     - CMD_KEY, CMD_SRC
     - By key. A found entry gets the new source and static bit; otherwise the
       key is written into the lowest invalid way. The hit bit is set. FLAG = 1
       and WAY on success, FLAG = 0 when the set is full.
   * - 3
     - BANK_DELETE
     - CMD_KEY
     - By key. The entry is invalidated and its hit bit cleared. FLAG = 1 if
       it was found.
   * - 4
     - TREE_WRITE
     - CMD_ADDR table, index; CMD_WDATA
     - The row is written whole. FLAG = 1.
   * - 5
     - TREE_READ
     - CMD_ADDR table, index
     - CMD_RDATA0 to 3 = the row. FLAG = 1.

Other OP values are ignored with an OKAY response. Software add and delete
address a key, not a way, and run in the bank's queue like an SA learn, so a
read followed by a separate write is never needed. An add of a key that is
present rewrites its source and static bit. A BANK_READ of an invalid way
returns valid 0 and MAC and service 0, with the source index, kind and static
bit it last held, and a way at or above ``WAYS`` reads all 0.

.. list-table:: Tree tables (``CMD_ADDR`` table and index)
   :header-rows: 1

   * - Table
     - Name
     - Index
     - Row
   * - 0
     - Service
     - [9:8] SRAM, [7:0] row. Service ``s`` is in SRAM ``s[3:2]``, row
       ``s[11:4]``, lane ``s[1:0]``
     - Four 32-bit lanes: [23:0] I-SID, [27:24] tree, [31] valid
   * - 1
     - Next hop
     - [9:8] SRAM, [7:0] row. Tree ``t``, bridge ``b`` is in SRAM ``b[5:4]``,
       row {``t``, ``b[9:6]``}, lane ``b[3:0]``
     - Sixteen 8-bit lanes: [4:0] port, [7] valid
   * - 2
     - Bridge address
     - [9:8] SRAM ``b[1:0]``, [7:0] row ``b[9:2]``
     - [47:0] B-MAC, [63] valid; bits 127:64 read as 0
   * - 3
     - Tree flood
     - [3:0] tree
     - [27:0] flood mask, [39:28] B-VID; bits 127:40 read as 0

.. list-table:: Counters (32 bits, wrapping)
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0
     - DESC_IN
     - Descriptors accepted
   * - 1
     - RES_OUT
     - Results delivered, counted at the ``res_`` handshake
   * - 2
     - UNICAST
     - Local and remote unicast results, counted when the result is
       assembled, before it waits in the output buffer, so a snapshot taken
       while ``res_ready`` is low can differ from RES_OUT
   * - 3
     - FLOOD
     - Flood results, counted as UNICAST is
   * - 4
     - DISCARD
     - Discard results, counted as UNICAST is
   * - 5
     - LEARN_NEW
     - Keys learned by SA learns
   * - 6
     - LEARN_MOVE
     - Station moves relearned in place
   * - 7
     - LEARN_FULL
     - SA learns dropped because the set was full
   * - 8
     - LEARN_STATIC
     - Moves refused by a static entry
   * - 9
     - AGED
     - Entries invalidated by aging steps
   * - 10
     - BUBBLES
     - Ingress bubbles inserted

Resets
------

Both resets are asynchronous and active low at the pins, and each is
synchronized inside before it releases. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears every ``clk`` register, drops every descriptor in flight and
       returns every credit. ``desc_ready``, ``res_valid`` and the
       partitions' outputs are forced low from the pin's fall. After release
       the table sweep clears every table in 256 cycles, and
       ``desc_ready`` stays low until it is done: it is first high 260
       cycles after the first ``clk`` edge that samples ``rst_n`` high, one
       cycle more when the release meets a clock edge. STATUS.CLK_READY reads 0
       and STATUS.CLK_RESET_SEEN is set.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Clears the ``hclk`` registers. ``ahb_hreadyout`` is high during the
       reset. Traffic on ``clk`` goes on, and the tables and counters are kept.

A transfer is never accepted by logic that is in reset. The AHB address phase
sampled in the first ``hclk`` cycles after ``hresetn`` rises is kept, and its
data phase is held with ``ahb_hreadyout`` low until the internal reset has
released. An access in flight when ``rst_n`` falls ends with ERROR, or with
OKAY if ``hclk`` has taken its acknowledge while the ready flag was still
high. An access in flight when ``hresetn`` falls is lost with the bus transfer, and a write of it may or may not have
taken effect. An access answered with OKAY took effect exactly once, and one
answered with ERROR took effect at most once.

The synchronizers of the handshake have no reset and go on sampling through
either reset. The held request (address, write flag and data) is kept through
``hresetn``, and the held read data through ``rst_n``. Every other register of
a domain is cleared by that domain's reset.

Bank partition ports
--------------------

The bank partition is ``fdb_bank``, placed as ``u_bank0`` to ``u_bank3``. Its
``rst_n`` is the top's synchronized reset and is taken as synchronous. A
request on ``req_`` in cycle n gives its response on ``rsp_`` or ``evt_`` in
cycle n+4.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains
   * - ``req_valid``
     - in
     - 1
     - Request valid
   * - ``req_op``
     - in
     - 3
     - 0 DA lookup, 1 SA learn, 2 aging step, 3 software read, 4 software
       add, 5 software delete, 6 and 7 no operation
   * - ``req_set``
     - in
     - 8
     - Set
   * - ``req_key``
     - in
     - 60
     - {service index, MAC}
   * - ``req_src``
     - in
     - 11
     - {source kind, source index}
   * - ``req_static``
     - in
     - 1
     - Static bit of a software add
   * - ``req_way``
     - in
     - 3
     - Way of a software read
   * - ``rsp_valid``
     - out
     - 1
     - DA lookup response, 4 cycles after the request
   * - ``rsp_hit``
     - out
     - 1
     - The key was found
   * - ``rsp_src``
     - out
     - 11
     - The entry's {source kind, source index}
   * - ``evt_valid``
     - out
     - 1
     - Event of a low-priority request, 4 cycles after the request
   * - ``evt_code``
     - out
     - 3
     - Event, see below
   * - ``evt_data``
     - out
     - 74
     - Event data, see below
   * - ``crd_ready``
     - out
     - 1
     - The bank is out of reset and initialized
   * - ``crd_return``
     - out
     - 1
     - One low-priority credit is returned

.. list-table:: Events
   :header-rows: 1

   * - Code
     - Event
     - ``evt_data``
   * - 0
     - LEARN_NEW
     - [2:0] way
   * - 1
     - LEARN_MOVE
     - [2:0] way
   * - 2
     - LEARN_FULL
     - 0
   * - 3
     - AGED, sent only when the count is not 0
     - [3:0] entries invalidated
   * - 4
     - SW_READ
     - [47:0] MAC, [59:48] service, [69:60] source index, [70] kind,
       [71] static, [72] hit, [73] valid
   * - 5
     - SW_ADD
     - [2:0] way, [3] done (0 when the set is full)
   * - 6
     - SW_DELETE
     - [3] found
   * - 7
     - LEARN_STATIC
     - [2:0] way

An SA learn that finds its key with the same source sends no event. A refused
move leaves the hit bit as it was. Bits of ``evt_data`` that a code does not
name are 0. ``rsp_hit``, ``rsp_src``, ``evt_code`` and ``evt_data`` load with
every request that reaches the decision, so they can change while their valid
is low, and the top must read them only with their valid. ``req_src``, ``req_static`` and
``req_way`` are ignored by the operations that do not name them. A DA
lookup uses ``rsp_`` only; ops 6 and 7 read no SRAM and send no event;
every other request uses ``evt_`` only. The top may issue only one request a
cycle to a bank,
and issues no low-priority request (every op but the DA lookup) without a
credit. A bank has 4 credits after reset. It returns each when its request
has finished: the credit of a request that writes nothing in cycle n+4, with
its event if it sends one, and that of a request that writes in the cycle after its write
reaches the SRAMs, one a cycle. Ops 6 and 7 read no SRAM and send no event,
and a bank writes its SRAMs in cycles with no request that reads them (every
op but 6 and 7), so with a DA lookup in every cycle its writes wait.

``crd_ready``, ``crd_return``, ``rsp_valid`` and ``evt_valid`` are low while
``rst_n`` is low and during the table sweep. No request may be sent until
``crd_ready`` is high, and one sent earlier is dropped. A decision and a
finished write can each free a credit in one cycle, and the bank returns them
one a cycle, so a credit can come back one cycle late.

Tree partition ports
--------------------

The tree partition is ``fdb_tree``, placed as ``u_tree``. Its ``rst_n`` is the
top's synchronized reset, taken as synchronous.

In both partitions ``test_mode`` reaches no load. Their ``rst_n`` comes from
the top's synchronizers, which ``test_mode`` bypasses at the top, and their
clock gates open on ``scan_en``. The port is kept, unused, because the
architecture gives every level the same test ports (``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out``). Using it inside would change
what a capture cycle tests without a need, so it stays an input that you may
tie either way.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     - As for the bank
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains
   * - ``svc_valid``
     - in
     - 1
     - Service lookup
   * - ``svc_index``
     - in
     - 12
     - Service index
   * - ``fwd_valid``
     - in
     - 1
     - Forwarding lookup. It belongs to the service lookup of exactly 7
       cycles earlier.
   * - ``fwd_remote``
     - in
     - 1
     - Read the next-hop and bridge address tables
   * - ``fwd_bridge``
     - in
     - 10
     - Bridge index of the DA entry
   * - ``fres_valid``
     - out
     - 1
     - Forwarding result, 3 cycles after ``fwd_valid``
   * - ``fres_svc_valid``
     - out
     - 1
     - The service entry is valid
   * - ``fres_isid``
     - out
     - 24
     - I-SID of the service
   * - ``fres_bvid``
     - out
     - 12
     - B-VID of the service's tree
   * - ``fres_flood_mask``
     - out
     - 28
     - Flood mask of the service's tree
   * - ``fres_nh_valid``
     - out
     - 1
     - Next-hop entry {tree, bridge} valid (0 without ``fwd_remote``)
   * - ``fres_nh_port``
     - out
     - 5
     - Next-hop port
   * - ``fres_bmac_valid``
     - out
     - 1
     - Bridge address entry valid (0 without ``fwd_remote``)
   * - ``fres_bmac``
     - out
     - 48
     - Bridge address
   * - ``mnt_req_valid``
     - in
     - 1
     - Maintenance request
   * - ``mnt_req_ready``
     - out
     - 1
     - The tree accepts a maintenance request: out of reset, initialized and
       none outstanding
   * - ``mnt_req_write``
     - in
     - 1
     - Write (1) or read (0)
   * - ``mnt_req_table``
     - in
     - 2
     - Table, as in ``CMD_ADDR``
   * - ``mnt_req_index``
     - in
     - 10
     - Row index, as in ``CMD_ADDR``
   * - ``mnt_req_wdata``
     - in
     - 128
     - Row to write
   * - ``mnt_rsp_valid``
     - out
     - 1
     - One response for every request, read or write
   * - ``mnt_rsp_rdata``
     - out
     - 128
     - Row read (0 for a write)

The fields of ``fres_`` other than ``fres_valid`` are 0 when ``fres_valid`` is
low. With ``fres_svc_valid`` 0 the other service and tree fields carry what the
invalid entry holds, and the top ignores them. A maintenance read or write of
an SRAM is answered 3 cycles after the request when the SRAM is free, and one
of the flood table after 2. ``mnt_req_ready`` is high again in the cycle of
the response. Index bits that a table does not use are ignored. Lookups are
not sent during the table sweep. A maintenance access to an SRAM waits for a cycle in which no lookup
enables that SRAM, so with a lookup on it in every cycle it waits until the top
inserts an ingress bubble. A write of the tree flood table takes effect in the
cycle after the request.
