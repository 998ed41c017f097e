# every core_clk and hclk flop by its scan twin of the same drive, with the
# shift enable on SE. The TAP's tck flops are not scanned. The twins differ
# in their pins, so each flop is made again under its own name.
set block [ord::get_db_block]
set shift_enable [[$block findBTerm scan_en] getNet]
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} continue
  set clock [odn::clock_port [$inst findITerm CLK]]
  if {$clock eq "tck"} {
    incr kept
  } elseif {$clock in {core_clk hclk}} {
    lappend flops $inst
  } else {
    error "[$inst getName] is clocked from no known clock port"
  }
}

foreach flop $flops {
  regsub {^DFFHQN} [[$flop getMaster] getName] SDFH twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$flop getName]"
  }
  set name [$flop getName]
  set nets [lmap pin {CLK D QN} {[$flop findITerm $pin] getNet}]
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} net $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $shift_enable
}
puts "scan: [llength $flops] flops replaced by scan flops, $kept tck flops kept"
