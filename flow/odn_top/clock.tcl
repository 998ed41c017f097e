set block [ord::get_db_block]

# The tree builder clusters a gated clock's registers without regard to the
# banks, so one leaf can serve registers on both sides of a bank pair. Its
# wire then runs around the pair (g_read[1]: 34 fF, 137 ps of slew and
# 43 ps of wire delay in the extraction, against 4 ps estimated at
# placement), and the late registers missed hold from the bank by 77 ps.
# A leaf whose registers lie in two groups more than 15 um apart gets a
# second buffer of the same cell on the same input for one of the groups.
proc odn_leaf_sinks {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    if {[string match clkbuf_* [$sink getName]] || [[$sink getMaster] isBlock]} {
      return {}
    }
    set box [$sink getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sinks [odn_leaf_sinks $inst]
  if {[llength $sinks] < 2} {
    continue
  }
  set gap 0
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $sinks]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set distance [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$distance > $gap} {
        set gap $distance
        set group [lrange $sorted $i end]
      }
    }
  }
  if {$gap <= 15000} {
    continue
  }
  set buffer [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set net [odb::dbNet_create $block [[[$inst findITerm Y] getNet] getName]_split]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr split
}
puts "clock: $split leaves split across a gap of more than 15 um"

# The tree builder puts each leaf buffer on its branch point, and where that
# falls inside a bank the legaliser sets it at the bank's edge, up to 45 um
# from its registers on the bank's other side: such leaf wires reached
# 1.5 ns of slew at global routing. A leaf buffer more than 10 um from the
# centre of its registers is moved to that centre.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sinks 0
  set sum_x 0
  set sum_y 0
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    if {[string match clkbuf_* [$sink getName]] || [[$sink getMaster] isBlock]} {
      set leaf 0
      break
    }
    set box [$sink getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {!$leaf || $sinks == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  if {$distance > 10000} {
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr moved
  }
}
puts "clock: $moved leaf buffers moved to their registers"

# gates enabled from input ports go to the leaves of their trees
source $::env(ODN_ROOT)/flow/odn_top/leaf_gates.tcl
if {[odn_leaf_gates] == 0} {
  error "leaf gates: no clock gate is enabled from an input port"
}

# gated branches balanced against the ungated registers
detailed_placement
set_propagated_clock [all_clocks]
source $::env(ODN_ROOT)/flow/odn_top/balance.tcl
odn_balance_gates placement

# Each bank clock pin gets a buffer of its own beside the bank's write data
# clock gate, fed from the gate's clock input, so that the bank is clocked
# just ahead of its data registers and needs little hold repair on its 128
# data inputs. A leaf of the register tree is up to 175 um from banks 3 and
# 7 and clocked them 200 ps late.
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
