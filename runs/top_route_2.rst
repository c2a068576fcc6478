Top rerun on the rebudgeted partitions
======================================

Run: crinoid_fdb 21, ``make top-gds`` from synthesis on the views of
fdb_bank 6 and fdb_tree 6, flow files of commit ``0c86ca4`` (8 threads, the
detailed route 12). It brings in the register stations, the new clock plan,
the scan order by clock branch, and the new supply mesh.

Synthesis and placement
-----------------------

The stations add 97 flops: 22,037 cells against 21,653. Placement with ideal
clocks ends at -64.8 ps in func at SS, on the register write path from
``u_access.access_index`` to the command unit's ``cmd_bank_set``. The
command unit's cells lie on both sides of ``u_bank1``, at the spine
(x about 165 um) and in the tree's channel (x about 305 um), because it
drives the banks' command port from the spine and the tree's maintenance
port from the channel. The path crosses ``u_bank1`` on M7 four times::

    place3743 (162.9, 187.7) -> wire6053 (304.8, 187.4)   86.6 ps
    _20687_   (306.2, 175.5) -> wire5966 (166.6, 187.4)   91.5 ps
    place3045 (165.5, 174.2) -> wire5813 (304.8, 174.7)   86.6 ps
    wire4908  (306.1, 150.4) -> wire5798 (167.4, 142.8)  110.0 ps

The read stations removed the same pattern from the read data (the access
port's read data has +112 ps at placement), but the write decode has no
station.

Power grid
----------

The first grid of the new plan gave the banks a macro grid of their own with
an M7 pair on each bank's centre line. On the routed views pdngen then found
M6 in the strip between ``u_bank0`` and the core's north-west corner that no
M7 reached, and stopped::

    [WARNING PDN-0178] Remaining channel (0.2700, 281.4390) - (2.0600, 289.1790) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Three trials from the same database: moving M8 by 1.5 um and going back to
the old M8 both failed the same way; dropping the banks' own grid, so that
the top's M7 pairs land on every partition, passed. The grid's model in
OpenROAD's analysis (``analyze_power_grid`` with sign-off's resistances, each
partition's own power at its pins, the top's 22.1 mW spread over its cells):

.. list-table::
   :header-rows: 1

   * - Grid (model, routed views)
     - VDD
     - VSS
   * - This run (top's M7 pairs on every partition)
     - 1.63% (``u_bank3``)
     - 1.91% (``u_bank3``)

``make top-sources`` then wrote every level's feed points again (325 to 350
vias on each rail of a bank, 546 on the tree, 77 bumps for each rail).

Clock tree and scan order
-------------------------

::

    channel: 2 nets between the spine and the tree led through the bank channel (cts), 2 of them clock nets
    cts: split round 1: 18 leaves and 2 buffers above them split for clock slew, 2 buffers upsized
    cts: top registers 472.7 to 686.0 ps, median 543.5, 95th percentile 654.7; bank registers 696.8; latest port register 684.0; target 654.7 ps
    cts: pass 3: 304 port registers -7.9 to +28.3 ps against the top's mean 700.3; 0 chains
    cts slow: top registers' mean clock 700.3 ps; partition registers against it: u_bank0 -2, u_bank1 -5, u_bank2 -2, u_bank3 -5, u_tree -1
    cts fast: top registers' mean clock 444.3 ps; partition registers against it: u_bank0 -7, u_bank1 -9, u_bank2 -7, u_bank3 -9, u_tree -5
    chains: 5 chains, 7820 flops, 436 branch or level crossings, 296 lock-up latches, 0 links within a branch short of hold
    chains: after shift hold on SI at fast: worst 9.7 ps, TNS 0.0 ps, 0 of 7820 pins failing

The banks' registers set the insertion: the trunk from the ``clk`` port near
the PLL to their pins takes about 380 ps at SS before their own 315.6 ps,
and the top's branches are delayed to meet them. The scan shift simulation
passes on every chain of the repaired database with both partitions' routed
netlists (``make scan-shift-placed SCAN_TOP_ODB=build/crinoid_fdb/repair.odb``;
bank chains 853 and 854 flops, tree 329 and 330, top 5,672 to 5,677 and 99,
all PASS in Verilator).

Repair and global route
-----------------------

The first repair stopped at the new legalization ahead of the shift-mode
hold repair (DPL-0036 in the west channel pocket); it now allows the same
displacement as the stage's last legalization.

.. list-table::
   :header-rows: 1

   * - Stage (func)
     - Setup at SS
     - Hold at FF
     - Hold buffers
   * - Repair, before
     - -288.1 ps
     - -81.3 ps
     -
   * - Repair (func, then shift)
     - -65.8 ps, TNS -4,614
     - -2.2 ps
     - 817 and 6
   * - Global route (0 gcells over)
     - -147.9 ps, TNS -16,569
     - -5.0 ps
     - 634
   * - Run 20 at global route, for comparison
     - -107.4 ps
     - -92.5 ps
     - 6,751 at repair

The hold buffers fall from 6,751 to 1,457, and hold at global route from
-92.5 to -5.0 ps. At global route the top's mean arrival moves from 698.5 to
732.7 ps at SS as the clock wires are routed, and the partitions' registers
end 17 to 25 ps ahead of it at SS and FF.

The setup misses at global route fall in four groups:

- The top's reset synchronizer through ``u_tree/rst_n`` and the tree's
  output gating to ``mnt_req_ready`` and on to ``u_ingress.core_ready``
  (-147.9 ps; 509.5 ps through the tree's view). The tree's own constraints
  cut the reset's paths to its outputs, with the assertions beside its
  gating as the proof, but the top's constraints have no such cut through
  the partitions' pins.
- The command unit's write decode (``u_request_gate`` enable -129.6 ps,
  ``mnt_req_wdata`` -134.6 ps, ``cmd_bank_set`` -112.6 ps), as at
  placement. The ``u_tree_rsp_gate`` enable (-143.8 ps) belongs to the first
  group: its path runs from the reset synchronizer through ``u_tree/rst_n``
  to ``mnt_rsp_valid``.
- ``desc_ready`` (-127.3 ps) and ``res_valid`` (-119.7 ps) from the reset
  synchronizer, whose leaf is 140 ps late at the end of a long wire.
- Input paths from ``desc_data`` and ``res_ready`` through HB4xp67 hold
  buffers on long wires (about 300 ps of slew), which leave the port
  registers 50 to 65 ps short.

Detailed route
--------------

``make top-route`` on twelve threads: 13,593 violations after the first
pass, 2,115 after the second, 1,430 after the third, then 33, 12, 11 and 11,
about 95 minutes in all. The run was stopped there, before the final
database, so that the work could land. The last report (after the fifth
pass) puts the remaining markers at metal spacing against the supply:

- the AHB pins at the north edge (``ahb_hsize[0]``, ``ahb_hrdata[17]``,
  ``[21]`` and ``[27]``) against ``VSS`` and ``hclk`` on M5, at y 289.0 to
  289.4 um, where the new grid's straps now run beside the pins;
- clock nets of the output buffer's and the request queues' gates against
  ``VDD`` and ``VSS`` on M2 to M4, and one V3 cut spacing.

Run 20, on the old grid, routed to 0. The north-edge markers point at the
grid's M5 and M6 straps meeting the pin field, which the next run must keep
clear (a blockage or a strap offset at the pins), ahead of routing.

Not run on this layout: the final database, GDS, sign-off, flat timing, the
ECO stage, SLVT share and the floorplan checks on routed wires.
