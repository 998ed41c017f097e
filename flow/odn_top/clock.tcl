# Each bank clock pin gets a buffer of its own beside the bank's write data
# clock gate, fed from the gate's clock input, so that the bank is clocked
# just ahead of its data registers and needs little hold repair on its 128
# data inputs. A leaf of the register tree is up to 175 um from banks 3 and
# 7 and clocked them 200 ps late.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set index 0
foreach ram $::bank_clocks {
  set name [$ram getName]
  set gate [$block findInst "[string range $name 0 [string last . $name]]u_data_gate.u_icg"]
  if {$gate eq "NULL"} {
    error "no write data clock gate beside $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$index]
  set net [odb::dbNet_create $block clknet_bank_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
  [$buffer findITerm Y] connect $net
  [$ram findITerm clk] connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  puts "clock: $name from [$buffer getName] beside [$gate getName]"
  incr index
}
detailed_placement

# port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(ODN_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
