# Top level sign-off configuration
include = ["signoff/crinoid_fdb.limits.toml", "signoff/crinoid_fdb.sources.toml"]
design = "designs/crinoid_fdb.json"
patience = 4

[files]
synth = "build/crinoid_fdb/synth.v"
odb = "build/crinoid_fdb/final.odb"
gds = "build/crinoid_fdb/final.gds"

# Spacing at short edges, which the kit's deck does not report, over the
# whole die
[decks]
own = ["signoff/rules/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["constraints/crinoid_fdb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crinoid_fdb.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

# Faults the testbench must catch at the top's ports
[[fault]]
patch = "tests/cases/faults/read_chained_or.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/cmd_way_reset.patch"
fails = "bench"

# Partitions: simulated as their RTL, placed and timed from their routed views
[[macro]]
name = "fdb_bank"
lef = "build/fdb_bank/fdb_bank.lef"
gds = "build/fdb_bank/6_final.gds"
lib = { slow = "build/fdb_bank/fdb_bank_slow.lib", typical = "build/fdb_bank/fdb_bank_typical.lib", fast = "build/fdb_bank/fdb_bank_fast.lib" }

[[macro]]
name = "fdb_tree"
lef = "build/fdb_tree/fdb_tree.lef"
gds = "build/fdb_tree/6_final.gds"
lib = { slow = "build/fdb_tree/fdb_tree_slow.lib", typical = "build/fdb_tree/fdb_tree_typical.lib", fast = "build/fdb_tree/fdb_tree_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, through the partitions' own chains; the RTL ties scan_out[3:0] low and passes scan_in[4] to scan_out[4]"

# Scan and test ports: a tenth of the period outside in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in shift: 400 ps outside of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock-domain crossings: one request and acknowledge handshake between hclk
# and clk, with the data held stable while a synchronized level is up
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_access.ack", "u_ctrl.u_access.clk_ready", "u_ctrl.u_ahb.req"]
reason = "the handshake's request, acknowledge and clk-side ready levels, each through a two-flop synchronizer (u_ctrl.u_access.u_req_sync, u_ctrl.u_ahb.u_ack_sync, u_ctrl.u_ahb.u_ready_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ahb.req_write", "u_ctrl.u_ahb.req_wdata", "u_ctrl.u_ahb.req_index"]
reason = "the AHB request is held from before req rises until ack is seen, and clk captures it only behind the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_access.ack_error", "u_ctrl.u_access.ack_rdata"]
reason = "the answer is held from before ack rises until req falls, and hclk captures it only behind the synchronized ack"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clk_reset.u_stage1", "u_clk_reset.u_stage2"]
reason = "rst_n is asserted asynchronously and released through a two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_hclk_reset.u_stage1", "u_hclk_reset.u_stage2"]
reason = "hresetn is asserted asynchronously and released through a two-flop reset synchronizer on hclk"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers single transfers and ignores burst and protection hints, and htrans[0] only tells SEQ from NONSEQ, which it treats alike"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches on the scan links between clock branches and levels, open while the launching clock is low, so that shift holds for half a period whatever the skew; scan_en at 0 leaves them unread in func mode"
