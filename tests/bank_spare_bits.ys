# Bank spare result bits

log -stdout bank_spare_bits: reading the bank with its SRAM model
read_slang --top fdb_bank tests/cases/bank_spare_bits/icg_model.sv model/sram/fakeram_256x64.sv rtl/common/fdb_clock_gate.sv rtl/common/fdb_sram_256x64.sv rtl/bank/fdb_bank.sv rtl/bank/fdb_bank_decision.sv rtl/bank/fdb_bank_hit_array.sv rtl/bank/fdb_bank_write_queue.sv
hierarchy -check -top fdb_bank
proc
flatten
chformal -remove

# Keep the start nets by name through the optimization
setattr -set keep 1 w:s6_row w:u_write_queue.row1_data_part w:u_decision.found_lane

# Map to single-bit gates and flops
# The SRAMs become one flop per bit, so that a data bit reaches only its own
# column. Constant folding removes the fixed low bits of the lane shift.
log -stdout bank_spare_bits: mapping the SRAMs and the logic to single bits
opt_expr
opt_clean
memory -nomap
memory_map
opt_expr
opt_clean
techmap
opt_expr
opt_clean
splitnets -ports

# Check that each start net is the one its readers use
# A net is read through its canonical name, which is the one its driving cell
# connects. An alias would give an empty cone.
select -assert-count 1 w:s6_row?29? %ci1 c:* %i
select -assert-count 1 w:s6_row?93? %ci1 c:* %i
select -assert-count 1 w:u_write_queue.row1_data_part?190? %ci1 c:* %i
select -assert-count 1 w:u_decision.found_lane?0? %ci1 c:* %i

# Check the method on a lane bit that is read
log -stdout bank_spare_bits: control, found_lane[0] must reach rsp_src[0]
select -set control w:u_decision.found_lane?0? %co*
select -assert-count 1 @control o:* %i
select -list @control o:* %i

# Mutant 6: s6_row[29], lane 1 bit 13 of result row 0
log -stdout bank_spare_bits: s6_row[29] must reach no output
select -set cone6 w:s6_row?29? %co*
select -count @cone6
select -assert-none @cone6 o:* %i

# The same lane bit of result row 1, s6_row[93]
log -stdout bank_spare_bits: s6_row[93] must reach no output
select -set cone6_row1 w:s6_row?93? %co*
select -count @cone6_row1
select -assert-none @cone6_row1 o:* %i

# Mutant 27: row1_data_part[190], entry 2 bit 62 of result row 1
log -stdout bank_spare_bits: u_write_queue.row1_data_part[190] must reach no output
select -set cone27 w:u_write_queue.row1_data_part?190? %co*
select -count @cone27
select -assert-none @cone27 o:* %i

log -stdout bank_spare_bits: PASS, no start bit reaches an output of fdb_bank
