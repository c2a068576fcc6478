# Bank partition sign-off configuration
include = ["signoff/fdb_bank.limits.toml", "signoff/fdb_bank.sources.toml"]
design = "designs/fdb_bank.json"

[files]
synth = "build/fdb_bank/1_synth.v"
odb = "build/fdb_bank/6_final.odb"
gds = "build/fdb_bank/6_final.gds"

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
sdc = ["constraints/fdb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdb_bank.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

# The bench runs the whole design around the bank, so the tree's SRAM model
# is needed too, though the bank has none.
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable and its reset arrives synchronized from the top, so test_mode has no load inside; the port is kept so that every partition has the same test interface"

# The top passes an AGED event of count 0 unseen, since its counter adds 0, so
# the bank's own events are checked at its ports.
[[extra_bench]]
top = "fdb_bank_events_tb"
files = ["tests/fdb_bank_events_tb.sv"]
plusargs = ["+test=events"]
