# a flop's clock pin taken off the tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
