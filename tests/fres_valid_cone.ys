# Fan-out cone of the tree's fres_valid at the top

# Read the top with the cells and SRAMs as shells
log -header "Read crinoid_fdb"
read_slang --top crinoid_fdb tests/cases/fres_valid_cone/cells.sv rtl/common/fdb_clock_gate.sv rtl/common/fdb_reset_sync.sv rtl/common/fdb_sram_256x128.sv rtl/common/fdb_sram_256x64.sv rtl/common/fdb_sync_bit.sv rtl/tree/fdb_tree.sv rtl/tree/fdb_tree_flood.sv rtl/tree/fdb_tree_maintenance.sv rtl/bank/fdb_bank.sv rtl/bank/fdb_bank_decision.sv rtl/bank/fdb_bank_hit_array.sv rtl/bank/fdb_bank_write_queue.sv rtl/top/crinoid_fdb.sv rtl/top/fdb_ahb_slave.sv rtl/top/fdb_ctrl.sv rtl/top/fdb_ctrl_access.sv rtl/top/fdb_ctrl_age.sv rtl/top/fdb_ctrl_cmd.sv rtl/top/fdb_ctrl_counters.sv rtl/top/fdb_egress.sv rtl/top/fdb_fifo.sv rtl/top/fdb_hash.sv rtl/top/fdb_ingress.sv rtl/top/fdb_issue.sv rtl/top/fdb_out_buffer.sv rtl/top/fdb_req_xbar.sv rtl/top/fdb_rsp_xbar.sv
hierarchy -check -top crinoid_fdb
proc
flatten

# Nothing is cleaned away, so the cone holds every reader the RTL gives the register
log -header "Follow u_tree.fres_valid_q to every reader"
select -assert-count 1 w:u_tree.fres_valid_q
select -set cone w:u_tree.fres_valid_q %co*
select -list @cone
log -header "Check that no top output is in the cone"
select -assert-none @cone o:* %i
# Check that the same search finds the outputs of a field that the top does use
log -header "Follow u_tree.fres_svc_valid_q, which the top uses, to its outputs"
select -assert-count 1 w:u_tree.fres_svc_valid_q
select -set used w:u_tree.fres_svc_valid_q %co*
select -assert-any @used o:* %i
select -list @used o:* %i
log -header "PASS: no output of crinoid_fdb depends on u_tree.fres_valid_q"
