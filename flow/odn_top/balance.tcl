# The tree builder balances each clock gate's registers among themselves
# (within 2 ps) but not against the rest of the tree: in the routed top of
# commit 264b63a the gated groups' mean arrivals at SS ran from 611 ps
# (u_fill.g_read[0]) to 794 ps (u_fill.g_row[0]) while the ungated
# registers sat at about 755 ps. The write beat registers, 100 ps early,
# put the port registers 69 ps off their mean, and the read registers of
# bank 1, late against the bank, missed hold from its read data.
#
# odn_balance_gates moves each gate's registers toward the ungated
# registers' mean arrival with delay buffers (clkdly_*) ahead of the gate's
# clock pin: one more a round while the group is more than half a buffer
# early, one fewer while it is more than half a buffer late and has one,
# up to eight rounds. A bank clock buffer on the gate's clock net moves
# with the gate, so that the bank keeps its place ahead of its data
# registers. Arrivals are the slow corner's, on the parasitics named by
# the argument (placement or global_routing), read again each round.

# the clock gate ahead of a register's clock pin: "" for none, NULL where
# the pin is not reached from core_clk through buffers and one gate
proc odn_clock_gate {iterm} {
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk" ? $gate : "NULL"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} {
      if {$gate ne ""} {
        return NULL
      }
      set gate $inst
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc odn_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# loads that follow a gate's clock pin onto a new net: the gate and the
# bank clock buffers
proc odn_gate_loads {gate} {
  set loads [list [$gate findITerm CLK]]
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[string match clkbuf_bank_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# register clock pins of core_clk, grouped by their gate's name ("" for
# none)
proc odn_register_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set gate [odn_clock_gate $iterm]
    if {$gate eq "NULL"} {
      continue
    }
    dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] $pin
  }
  if {![dict exists $groups ""]} {
    error "balance: no ungated register of core_clk found"
  }
  return $groups
}

proc odn_balance_gates {parasitics} {
  set block [ord::get_db_block]
  estimate_parasitics -$parasitics
  set groups [odn_register_groups]
  set target [odn_mean_arrival [dict get $groups ""]]
  puts [format "balance: %d ungated registers of core_clk, mean arrival %.1f ps on %s parasitics" \
    [llength [dict get $groups ""]] $target $parasitics]
  set before [dict create]
  dict for {name pins} $groups {
    dict set before $name [odn_mean_arrival $pins]
  }

  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set step 30.0
  set count 0
  for {set round 1} {$round <= 8} {incr round} {
    set changed 0
    dict for {name pins} $groups {
      if {$name eq ""} {
        continue
      }
      set gate [$block findInst $name]
      set early [expr {$target - [odn_mean_arrival $pins]}]
      if {$early > $step / 2 && [llength [odn_delay_chain $gate]] < 8} {
        while {[$block findInst clkdly_$count] ne "NULL"} {
          incr count
        }
        set buffer [odb::dbInst_create $block $master clkdly_$count]
        set net [odb::dbNet_create $block clkdly_${count}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
        foreach iterm [odn_gate_loads $gate] {
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        incr count
        incr changed
      } elseif {$early < -$step / 2 && [llength [odn_delay_chain $gate]]} {
        set buffer [lindex [odn_delay_chain $gate] 0]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [odn_gate_loads $gate] {
          $iterm disconnect
          $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -$parasitics
  }
  dict for {name pins} $groups {
    puts [format "balance: %-40s %4d registers, %d delay buffers, mean arrival %.1f -> %.1f ps" \
      [expr {$name eq "" ? "ungated" : $name}] [llength $pins] \
      [expr {$name eq "" ? 0 : [llength [odn_delay_chain [$block findInst $name]]]}] \
      [dict get $before $name] [odn_mean_arrival $pins]]
  }
}

# the delay buffers ahead of a gate's clock pin, the nearest first
proc odn_delay_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkdly_* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
