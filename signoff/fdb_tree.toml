# Tree partition sign-off configuration
include = ["signoff/fdb_tree.limits.toml", "signoff/fdb_tree.sources.toml"]
design = "designs/fdb_tree.json"

[files]
synth = "build/fdb_tree/1_synth.v"
odb = "build/fdb_tree/6_final.odb"
gds = "build/fdb_tree/6_final.gds"

# Spacing at short edges, which the kit's deck does not report, over the
# whole die
[decks]
own = ["signoff/rules/short_edges.drc"]

# Partition port budgets before the rebudget
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/fdb_tree.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdb_tree.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable and its reset arrives synchronized from the top, so test_mode has no load inside; the port is kept so that every partition has the same test interface"

# The tree's own bench sees what the top leaves unconnected or never drives
[[extra_bench]]
top = "fdb_tree_tb"
files = ["tests/fdb_tree_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
