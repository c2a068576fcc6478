# Hand edit on a cell that gcd does not have

set eco_edited_nets {}
set eco_edited_insts {}

# Find the cell to move
set inst [[ord::get_db_block] findInst u_egress.cnt_res_out]
if {$inst eq "NULL"} { error "eco edit: no instance u_egress.cnt_res_out" }
lappend eco_edited_insts [$inst getName]
