# A lock-up latch on chain 0, ahead of its scan_out port, clocked from hclk
set block [ord::get_db_block]
set port [$block findBTerm "scan_out\[0\]"]
set net [$port getNet]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] case_lockup]
set out [odb::dbNet_create $block case_lockup_out]
$port disconnect
$port connect $out
[$latch findITerm D] connect $net
[$latch findITerm Q] connect $out
[$latch findITerm CLK] connect [[$block findBTerm hclk] getNet]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
lassign [$driver getLocation] x y
$latch setLocation $x $y
$latch setPlacementStatus PLACED
