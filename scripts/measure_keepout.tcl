source $::env(ODN_ROOT)/scripts/measure_lib.tcl
measure::read_database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set size 10.0
set supply_level [[$tech findLayer M7] getRoutingLevel]

proc overlaps {shape box} {
  return [expr {[$shape xMin] < [lindex $box 2] && [$shape xMax] > [lindex $box 0] &&
                [$shape yMin] < [lindex $box 3] && [$shape yMax] > [lindex $box 1]}]
}

# routing level of a wire or of a via's bottom layer. A generated via is
# found by getBlockVia on a special wire and by getVia on a signal wire.
proc bottom_level {shape block_via} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getRoutingLevel]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  return [[$via getBottomLayer] getRoutingLevel]
}

# keep-out boxes: the monitor itself in the tile, and at the top the
# monitor's place in each tile instance, taken from the tile's database
set keepouts {}
set allowed {}
if {$measure::level eq "odn_tile"} {
  set monitor [odn::block_instance odn_monitor]
  set box [$monitor getBBox]
  lappend keepouts [list [$monitor getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # the alert wire may land on its pin, which lies inside the box
  set alert [$monitor findITerm alert]
  set pin [$alert getBBox]
  dict set allowed [[$alert getNet] getName] [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
} else {
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db [measure::need $::env(ODN_TILE_DB) "tile database"]
  set tile_block [[$tile_db getChip] getBlock]
  set monitor ""
  foreach inst [$tile_block getInsts] {
    if {[[$inst getMaster] getName] eq "odn_monitor"} {
      set monitor $inst
    }
  }
  if {$monitor eq ""} {
    odn::fail "the tile database has no monitor"
    odn::finish "keep-out"
  }
  set box [$monitor getBBox]
  set tile_die [$tile_block getDieArea]
  set x0 [expr {[$box xMin] - [$tile_die xMin]}]
  set y0 [expr {[$box yMin] - [$tile_die yMin]}]
  set x1 [expr {[$box xMax] - [$tile_die xMin]}]
  set y1 [expr {[$box yMax] - [$tile_die yMin]}]
  set tile_master [[ord::get_db] findMaster odn_tile]
  if {[$tile_master getWidth] != [$tile_die dx] || [$tile_master getHeight] != [$tile_die dy]} {
    odn::fail [format "the top's tile is %.3f x %.3f um, the tile database %.3f x %.3f um" \
      [ord::dbu_to_microns [$tile_master getWidth]] [ord::dbu_to_microns [$tile_master getHeight]] \
      [ord::dbu_to_microns [$tile_die dx]] [ord::dbu_to_microns [$tile_die dy]]]
  }
  set width [$tile_master getWidth]
  set height [$tile_master getHeight]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    set place [$inst getBBox]
    set left [$place xMin]
    set bottom [$place yMin]
    switch [$inst getOrient] {
      R0 { set placed [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] }
      MX { set placed [list [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}]] }
      MY { set placed [list [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}]] }
      R180 { set placed [list [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}]] }
      default {
        odn::fail "tile [$inst getName] has orientation [$inst getOrient]"
        continue
      }
    }
    lappend keepouts [list [$inst getName] {*}$placed]
  }
  if {![llength $keepouts]} {
    odn::fail "the top has no tile"
  }
}

foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1
  set dx [ord::dbu_to_microns [expr {$x1 - $x0}]]
  set dy [ord::dbu_to_microns [expr {$y1 - $y0}]]
  puts [format "keep-out of %s: %.3f %.3f to %.3f %.3f um" $name \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  if {abs($dx - $size) > 0.001 || abs($dy - $size) > 0.001} {
    odn::fail [format "keep-out of %s is %.3f x %.3f um, not %.0f um square" $name $dx $dy $size]
  }
}

# cells
set cells 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  foreach keepout $keepouts {
    if {[$inst getName] eq [lindex $keepout 0]} continue
    if {[overlaps [$inst getBBox] [lrange $keepout 1 4]]} {
      odn::fail "cell [$inst getName] lies in the keep-out of [lindex $keepout 0]"
      incr cells
    }
  }
}

# supply and signal wires and vias below M7, one report for each net and box
set wires 0
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set found {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[bottom_level $shape getBlockVia] >= $supply_level} continue
      foreach keepout $keepouts {
        if {[overlaps $shape [lrange $keepout 1 4]]} {
          dict incr found [lindex $keepout 0]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[bottom_level $shape getVia] >= $supply_level} continue
        foreach keepout $keepouts {
          set area [lrange $keepout 1 4]
          if {![overlaps $shape $area]} continue
          if {![$shape isVia] && [dict exists $allowed [$net getName]]} {
            lassign [dict get $allowed [$net getName]] px0 py0 px1 py1
            set inside_x0 [expr {max([$shape xMin], [lindex $area 0])}]
            set inside_y0 [expr {max([$shape yMin], [lindex $area 1])}]
            set inside_x1 [expr {min([$shape xMax], [lindex $area 2])}]
            set inside_y1 [expr {min([$shape yMax], [lindex $area 3])}]
            if {$inside_x0 >= $px0 && $inside_y0 >= $py0 && $inside_x1 <= $px1 && $inside_y1 <= $py1} continue
          }
          dict incr found [lindex $keepout 0]
        }
      }
    }
  }
  dict for {name count} $found {
    odn::fail "[$net getName] runs below M7 in the keep-out of $name ($count shapes)"
    incr wires $count
  }
}

measure::figure keepouts [llength $keepouts] boxes
measure::figure keepout_cells $cells cells
measure::figure keepout_shapes_below_M7 $wires shapes

odn::finish "keep-out"
