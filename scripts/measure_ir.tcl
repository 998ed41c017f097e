source $::env(ODN_ROOT)/scripts/measure_lib.tcl
measure::read_database

# Grid resistances come from the flow's set_layer_rc figures, set on the
# layers themselves, and no Liberty is read: the solver adds a cell's own
# Liberty power to the power that is given for it. The figures are in the
# platform's Liberty units, kohm per um and kohm per cut.
set resistances [dict create]
proc set_layer_rc {args} {
  array set option $args
  if {[info exists option(-resistance)]} {
    foreach key {-layer -via} {
      if {[info exists option($key)]} {
        dict set ::resistances $option($key) $option(-resistance)
      }
    }
  }
}
proc set_wire_rc {args} {}
source $::env(LAYER_PARASITICS_FILE)
rename set_layer_rc {}
rename set_wire_rc {}
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} continue
  if {![dict exists $resistances [$layer getName]]} continue
  set ohms [expr {1e3 * [dict get $resistances [$layer getName]]}]
  if {$type eq "ROUTING"} {
    set ohms [expr {$ohms * [ord::dbu_to_microns [$layer getWidth]]}]
  }
  $layer setResistance $ohms
}

set block [ord::get_db_block]
set level $measure::level
set out $::env(ODN_MEASURE_OUT)
file mkdir $out

# typical corner, drop limits at 1.25 times the workload's power
set supply 0.7
set scale 1.25
set limit [dict get {odn_tile 1.0 odn_top 2.0} $level]
set total_limit 3.0
set bank_watts 3.5e-3

# Power of each instance at the workload, from sign-off's power run on this
# database: the testbench's sustained workload with random operands, on the
# final netlist with its parasitics. At the top each tile takes its own
# level's figure, whatever the table gives for it or inside it, and each
# bank 3.5 mW.
set tile_watts 0.0
if {$level eq "odn_top"} {
  set figures [measure::need $::env(ODN_TILE_IR_FIGURES) "tile IR figures"]
  set tile_figures [dict create]
  set channel [open $figures]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^FIGURE odn_tile (\S+) (\S+) } $line -> name value]} {
      dict set tile_figures $name $value
    }
  }
  close $channel
  foreach name {power_mw ir_drop_VDD_pct ir_drop_VSS_pct} {
    if {![dict exists $tile_figures $name]} {
      odn::fail "no figure $name in [file tail $figures]"
      odn::finish "IR drop"
    }
  }
  set tile_watts [expr {1e-3 * [dict get $tile_figures power_mw]}]
}

set table [measure::need $::env(ODN_POWER_TABLE) "power table"]
measure::note "instance power from [file normalize $table]"
set channel [open $table]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  odn::fail "[file tail $table]: unexpected header '$header'"
}
set listed [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    odn::fail "[file tail $table]: unparsed line '$line'"
    continue
  }
  dict set listed [lindex $fields 0] [lindex $fields 5]
}
close $channel

set watts [dict create]
set total 0.0
set cells 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[$master getName] eq "odn_tile"} {
    set power $tile_watts
  } elseif {[$master getName] eq "fakeram_256x128"} {
    set power $bank_watts
  } elseif {[dict exists $listed $name]} {
    set power [dict get $listed $name]
    set cells [expr {$cells + $power}]
  } else {
    if {[measure::kind $master] ni {tap fill}} {
      incr missing
    }
    dict unset listed $name
    continue
  }
  dict unset listed $name
  dict set watts $inst $power
  set total [expr {$total + $power}]
}
foreach name [dict keys $listed] {
  if {[regexp {^g_tile\[\d\]\.u_tile/} $name]} {
    dict unset listed $name
  }
}
if {$missing || [dict size $listed]} {
  odn::fail "[file tail $table] is not of this database: $missing cells missing, [dict size $listed] names not in it"
  odn::finish "IR drop"
}
measure::figure power_mw [format %.3f [expr {1e3 * $total}]] mW
measure::figure cell_power_mw [format %.3f [expr {1e3 * $cells}]] mW
measure::figure analysed_power_mw [format %.3f [expr {1e3 * $scale * $total}]] mW
dict for {inst power} $watts {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
}
set volts [dict create VDD $supply VSS 0.0]
dict for {net value} $volts {
  set_pdnsim_net_voltage -net $net -voltage $value
}

# Feed points. The tile is fed where the top's M8 straps land on its M7
# straps, found in the top's database as the top's M7 to M8 vias over each
# tile's supply pins and moved into the tile's frame; tiles that share a set
# of landings are analysed once. The top is fed at its bumps, from
# power_sources.toml. The solver takes the nearest node for a point off the
# grid, so every point is checked to lie on a strap of its net first.
proc strap_under {net layer box} {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
      if {[$shape xMin] <= [lindex $box 0] && [$shape yMin] <= [lindex $box 1] &&
          [$shape xMax] >= [lindex $box 2] && [$shape yMax] >= [lindex $box 3]} {
        return 1
      }
    }
  }
  return 0
}

set variants [dict create]
if {$level eq "odn_tile"} {
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db [measure::need $::env(ODN_TOP_DB) "top database"]
  set top_block [[$top_db getChip] getBlock]
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  set landings [dict create]
  set pins [dict create VDD {} VSS {}]
  foreach term [[$top_db findMaster odn_tile] getMTerms] {
    if {![dict exists $pins [$term getName]]} continue
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          dict lappend pins [$term getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] ne "odn_tile"} continue
    if {[[$inst getMaster] getWidth] != $width || [[$inst getMaster] getHeight] != $height} {
      odn::fail "the top's tile is not the size of this tile's die"
      odn::finish "IR drop"
    }
    set place [$inst getBBox]
    set orient [$inst getOrient]
    foreach net {VDD VSS} {
      set points {}
      set strays 0
      foreach swire [[$top_block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} continue
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "M7"} continue
          if {[$shape xMin] < [$place xMin] || [$shape xMax] > [$place xMax] ||
              [$shape yMin] < [$place yMin] || [$shape yMax] > [$place yMax]} continue
          set x0 [expr {[$shape xMin] - [$place xMin]}]
          set x1 [expr {[$shape xMax] - [$place xMin]}]
          set y0 [expr {[$shape yMin] - [$place yMin]}]
          set y1 [expr {[$shape yMax] - [$place yMin]}]
          switch $orient {
            R0 {}
            MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            default {
              odn::fail "tile [$inst getName] has orientation $orient"
              continue
            }
          }
          set landed 0
          foreach pin [dict get $pins $net] {
            lassign $pin px0 py0 px1 py1
            if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
              set landed 1
              break
            }
          }
          if {!$landed} {
            incr strays
            continue
          }
          lappend points [list [expr {$x0 + [$die xMin]}] [expr {$y0 + [$die yMin]}] \
            [expr {$x1 + [$die xMin]}] [expr {$y1 + [$die yMin]}]]
        }
      }
      if {$strays} {
        measure::note "$strays $net vias from M7 to M8 over [$inst getName] miss its $net pins"
      }
      dict set landings $net [lsort $points]
    }
    set key [list [dict get $landings VDD] [dict get $landings VSS]]
    dict lappend variants $key [string map {\\ {}} [$inst getName]]
  }
  if {![dict size $variants]} {
    odn::fail "the top's database has no tile"
    odn::finish "IR drop"
  }
  set named [dict create]
  dict for {key tiles} $variants {
    lassign $key vdd vss
    regexp {g_tile\[(\d)\]} [lindex $tiles 0] -> first
    dict set named tile$first [dict create VDD [lmap box $vdd {list M7 {*}$box}] \
      VSS [lmap box $vss {list M7 {*}$box}] tiles $tiles]
  }
  set variants $named
} else {
  set sources [measure::need $::env(ODN_TOP_SOURCES) "power sources"]
  set channel [open $sources]
  set feed [dict create VDD {} VSS {}]
  set half [ord::microns_to_dbu 0.3]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^sources\.(VDD|VSS) = \[(.*)\]$} $line -> net points]} {
      odn::fail "[file tail $sources]: unparsed line '$line'"
      continue
    }
    foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
      dict lappend feed $net [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
  close $channel
  dict set feed tiles {}
  set variants [dict create bumps $feed]
}

# every feed point on a strap of its own net
dict for {name variant} $variants {
  foreach net {VDD VSS} {
    set points [dict get $variant $net]
    if {![llength $points]} {
      odn::fail "$name: no feed point on $net"
    }
    set off 0
    foreach point $points {
      if {![strap_under [$block findNet $net] [lindex $point 0] [lrange $point 1 4]]} {
        incr off
      }
    }
    if {$off} {
      odn::fail "$name: $off of [llength $points] $net feed points lie on no [lindex $points 0 0] strap of $net"
    }
    puts "$name: [llength $points] $net feed points"
  }
}
if {[llength $odn::failures]} {
  odn::finish "IR drop"
}

# worst drop of each instance's supply from the solver's voltage file,
# everywhere and near the keep-out, and a map of it
proc read_voltages {file net supply} {
  set channel [open $file]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    odn::fail "[file tail $file]: unexpected header '$header'"
  }
  set nodes {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      odn::fail "[file tail $file]: unparsed line '$line'"
      continue
    }
    lassign $fields inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    lappend nodes [list $x $y $drop $inst]
  }
  close $channel
  if {![llength $nodes]} {
    odn::fail "[file tail $file]: no voltages"
  }
  return $nodes
}

# PNG of the worst drop in each pixel, blue at none through green and
# yellow to red at the limit, dark red above it, grey where no cell is and
# a single empty pixel in a row taking its left neighbour's value
proc write_map {file nodes box limit} {
  lassign $box x0 y0 x1 y1
  set pitch [expr {max(($x1 - $x0) / 400.0, 0.54)}]
  set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
  set worst [dict create]
  set macros [dict create]
  foreach node $nodes {
    lassign $node x y drop name
    set column [expr {min($columns - 1, max(0, int(($x - $x0) / $pitch)))}]
    set row [expr {min($rows - 1, max(0, int(($y1 - $y) / $pitch)))}]
    set key [expr {$row * $columns + $column}]
    if {![dict exists $worst $key] || [dict get $worst $key] < $drop} {
      dict set worst $key $drop
    }
    if {![dict exists $macros $name] || [dict get $macros $name] < $drop} {
      dict set macros $name $drop
    }
  }

  # a macro is drawn in the drop at its own supply pins
  dict for {name drop} $macros {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set area [$inst getBBox]
    set first [expr {int(([ord::dbu_to_microns [$area xMin]] - $x0) / $pitch)}]
    set last [expr {min($columns - 1, int(([ord::dbu_to_microns [$area xMax]] - $x0) / $pitch))}]
    set top [expr {max(0, int(($y1 - [ord::dbu_to_microns [$area yMax]]) / $pitch))}]
    set bottom [expr {min($rows - 1, int(($y1 - [ord::dbu_to_microns [$area yMin]]) / $pitch))}]
    for {set row $top} {$row <= $bottom} {incr row} {
      for {set column $first} {$column <= $last} {incr column} {
        set key [expr {$row * $columns + $column}]
        if {![dict exists $worst $key] || [dict get $worst $key] < $drop} {
          dict set worst $key $drop
        }
      }
    }
  }
  set pixels ""
  for {set row 0} {$row < $rows} {incr row} {
    append pixels \x00
    for {set column 0} {$column < $columns} {incr column} {
      set key [expr {$row * $columns + $column}]
      if {![dict exists $worst $key] && $column > 0 && [dict exists $worst [expr {$key - 1}]] &&
          [dict exists $worst [expr {$key + 1}]]} {
        dict set worst $key [dict get $worst [expr {$key - 1}]]
      }
      if {![dict exists $worst $key]} {
        append pixels [binary format c3 {200 200 200}]
        continue
      }
      set share [expr {[dict get $worst $key] / $limit}]
      if {$share > 1.0} {
        set colour {128 0 0}
      } elseif {$share < 0.5} {
        set colour [list 0 [expr {int(510 * $share)}] [expr {int(255 * (1 - 2 * $share))}]]
      } else {
        set colour [list [expr {int(510 * ($share - 0.5))}] [expr {int(255 * 2 * (1 - $share))}] 0]
      }
      append pixels [binary format c3 $colour]
    }
  }
  set channel [open $file wb]
  puts -nonewline $channel \x89PNG\r\n\x1a\n
  foreach {type data} [list IHDR [binary format IIccccc $columns $rows 8 2 0 0 0] \
      IDAT [zlib compress $pixels] IEND ""] {
    puts -nonewline $channel [binary format I [string length $data]]
    puts -nonewline $channel $type$data
    puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
  }
  close $channel
}

set near [ord::microns_to_dbu 5.0]
if {$level eq "odn_tile"} {
  set keepout [[odn::block_instance odn_monitor] getBBox]
}
set die [$block getDieArea]
set frame [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set worst [dict create VDD 0.0 VSS 0.0]
foreach net {VDD VSS} {
  set worst_variant ""
  dict for {name variant} $variants {
    set stem [file join $out ${level}_ir_${name}_$net]
    set channel [open $stem.vsrc w]
    foreach point [dict get $variant $net] {
      lassign $point layer x0 y0 x1 y1
      puts $channel [format "%.4f,%.4f,%.4f,%s" [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
        [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] \
        [ord::dbu_to_microns [expr {min($x1 - $x0, $y1 - $y0)}]] [dict get $volts $net]]
    }
    close $channel
    analyze_power_grid -net $net -vsrc $stem.vsrc -voltage_file $stem.csv
    set nodes [read_voltages $stem.csv $net $supply]
    set drop [tcl::mathfunc::max {*}[lmap node $nodes {lindex $node 2}]]
    set share [expr {100.0 * $drop / $supply}]
    puts [format "%s %s: worst drop %.2f mV, %.3f%% of %.2f V, tiles %s" $name $net \
      [expr {1e3 * $drop}] $share $supply [dict get $variant tiles]]
    if {$level eq "odn_tile"} {
      measure::figure ir_drop_${net}_${name}_pct [format %.3f $share] %
      set close {}
      foreach node $nodes {
        lassign $node x y value
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        if {$x > [$keepout xMin] - $near && $x < [$keepout xMax] + $near &&
            $y > [$keepout yMin] - $near && $y < [$keepout yMax] + $near} {
          lappend close $value
        }
      }
      if {![llength $close]} {
        odn::fail "$name $net: no cell within 5 um of the keep-out"
      } else {
        measure::figure ir_drop_${net}_${name}_keepout_pct \
          [format %.3f [expr {100.0 * [tcl::mathfunc::max {*}$close] / $supply}]] %
      }
    }
    if {$worst_variant eq "" || $share > [dict get $worst $net]} {
      dict set worst $net $share
      set worst_variant $name
      set worst_nodes $nodes
    }
  }
  write_map [file join $out ${level}_ir_$net.png] $worst_nodes $frame [expr {$limit * $supply / 100.0}]
  measure::figure ir_drop_${net}_pct [format %.3f [dict get $worst $net]] %
  measure::figure ir_drop_${net}_mv [format %.2f [expr {[dict get $worst $net] * $supply * 10.0}]] mV
  if {[dict get $worst $net] > $limit} {
    odn::fail [format "%s drop %.3f%% at %.2f times the workload's power, over %.1f%%" \
      $net [dict get $worst $net] $scale $limit]
  }
}

# both levels' drops add
if {$level eq "odn_top"} {
  foreach net {VDD VSS} {
    set both [expr {[dict get $worst $net] + [dict get $tile_figures ir_drop_${net}_pct]}]
    measure::figure ir_drop_${net}_both_levels_pct [format %.3f $both] %
    if {$both > $total_limit} {
      odn::fail [format "%s drop of tile and top %.3f%%, over %.1f%%" $net $both $total_limit]
    }
  }
}

odn::finish "IR drop"
