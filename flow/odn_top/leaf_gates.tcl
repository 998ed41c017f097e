# Clock gates whose enables come from input ports, moved to the leaves of
# their gated trees.
#
# An input has 445 ps after the clock's mean arrival (the specification's
# input budget). The tree builder puts each gate at the root of its own
# subtree, an ICG and two buffer levels ahead of its registers, so in build
# e18 the write beat gates were clocked 253 and 293 ps before the mean at
# SS and their wr_valid enables missed setup by 73.5 and 109.4 ps at the
# clock tree stage, whatever their drive or place (ICGx4, four copies at
# their registers, both). Each such gate is taken off the root, where a
# clock buffer stands in for it, and a copy of it replaces each leaf
# buffer of its subtree: the copies are clocked one cell ahead of their
# registers and the enable reaches them through one driver. Registers that
# hang on a net that also feeds buffers get a copy of their own on that
# net. Every copy keeps the gate's enable and test enable, so each
# register sees the same gating function as before.
#
# The input buffer of each such port is moved to its pin. In the placed
# top of commit 264b63a wr_valid's stood 92 um east of the pin, beside the
# write port's control registers, and the enables took 159 ps from the pin.

# input ports in the combinational fan-in of a net, up to depth cells back
proc odn_fanin_ports {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL"} {
    return $ports
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return $ports
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ports {*}[odn_fanin_ports [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $ports]
}

proc odn_center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc odn_new_gate {block master name clock gated enable test xy} {
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm GCLK] connect $gated
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $test
  $gate setLocation {*}$xy
  $gate setPlacementStatus PLACED
  return $gate
}

# moves gate root to the leaves of its tree; returns the copies
proc odn_leaf_gate {root gate_master buffer_master} {
  set block [ord::get_db_block]
  set name [$root getName]
  foreach pin {CLK GCLK ENA SE} {
    set net($pin) [[$root findITerm $pin] getNet]
    if {$net($pin) eq "NULL"} {
      error "leaf gates: $name/$pin is not connected"
    }
  }
  set copies {}
  set queue [list $net(GCLK)]
  while {[llength $queue]} {
    set queue [lassign $queue tree_net]
    set buffers {}
    set sinks {}
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        set output [[$inst findITerm Y] getNet]
        # the tree builder's dummy loads drive nothing
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend queue $output
        }
      } elseif {[string match ICG* $cell]} {
        error "leaf gates: $name gates another clock gate, [$inst getName]"
      } else {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set copy ${name}_leaf[llength $copies]
    set driver [[$tree_net getFirstOutput] getInst]
    if {![llength $buffers] && $driver ne $root} {
      # the leaf buffer gives way to a copy of the gate
      set xy [$driver getLocation]
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      lappend copies [odn_new_gate $block $gate_master $copy $input $tree_net $net(ENA) $net(SE) $xy]
    } else {
      set gated [odb::dbNet_create $block ${copy}_gclk]
      $gated setSigType CLOCK
      set xy [odn_center $sinks]
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $gated
      }
      lappend copies [odn_new_gate $block $gate_master $copy $tree_net $gated $net(ENA) $net(SE) $xy]
    }
  }
  # the root gives way to a clock buffer
  set xy [$root getLocation]
  odb::dbInst_destroy $root
  set index 0
  while {[$block findInst clkbuf_ungated_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_ungated_$index]
  [$buffer findITerm A] connect $net(CLK)
  [$buffer findITerm Y] connect $net(GCLK)
  $buffer setLocation {*}$xy
  $buffer setPlacementStatus PLACED

  # the enable's driver stands among its copies
  set pins {}
  foreach copy $copies {
    lappend pins [$copy findITerm ENA]
  }
  if {![llength $copies]} {
    error "leaf gates: $name gates no register"
  }
  set driver [$net(ENA) getFirstOutput]
  if {$driver eq "NULL"} {
    error "leaf gates: the enable of $name has no driving cell"
  }
  set driver [$driver getInst]
  $driver setLocation {*}[odn_center $pins]
  puts "leaf gates: $name moved to [llength $copies] leaves ([$gate_master getName]),\
    [$buffer getName] at its root, [$driver getName] ([[$driver getMaster] getName]) among them"
  return $copies
}

proc odn_leaf_gates {} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set roots {}
  set ports {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enabling [odn_fanin_ports [[$inst findITerm ENA] getNet] 12]
    if {[llength $enabling]} {
      lappend roots $inst
      lappend ports {*}$enabling
      puts "leaf gates: [$inst getName] is enabled from input $enabling"
    }
  }
  foreach root $roots {
    odn_leaf_gate $root $gate_master $buffer_master
  }
  foreach port [lsort -unique $ports] {
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "leaf gates: input $port drives [llength $loads] pins, not one input buffer"
    }
    set inst [[lindex $loads 0] getInst]
    $inst setLocation [[$bterm getBBox] xMax] [[$bterm getBBox] yMin]
    puts "leaf gates: [$inst getName] ([[$inst getMaster] getName]) moved to the pin of $port"
  }
  return [llength $roots]
}
