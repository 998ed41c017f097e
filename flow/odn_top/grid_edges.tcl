# The rows' outer rails lie on the core's south and north edges, under the
# operand strips. pdngen cuts each M5 strap there at the tile above or
# below and trims the stub at its last via, one rail short of the edge, so
# each edge rail met M5 only in the gaps between tiles, and its port buffers
# fed through hundreds of microns of M1 (157% drop on VSS at sign-off).
# Each such stub is carried on to the edge rail here and joined to it with
# the via stack that pdngen used in the gaps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu 0.8]

proc via_name {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    return ""
  }
  return [$via getName]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach edge [list [$core yMin] [$core yMax]] {
    set stack {}
    set stubs {}
    set rail 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"
            && ([$box yMin] + [$box yMax]) / 2 == $edge} {
          set rail 1
        }
        if {[$box isVia]} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$centre == $edge && [regexp {^VIA(23|34|45)_} [via_name $box]]} {
            dict set stack [via_name $box] [$box getBlockVia]
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne "M5"} continue
        if {$edge == [$core yMax] && [$box yMax] < $edge && [$box yMax] > $edge - $reach} {
          lappend stubs [list $swire $box [$box yMax] [expr {$edge + [ord::microns_to_dbu 0.06]}]]
        }
        if {$edge == [$core yMin] && [$box yMin] > $edge && [$box yMin] < $edge + $reach} {
          lappend stubs [list $swire $box [expr {$edge - [ord::microns_to_dbu 0.06]}] [$box yMin]]
        }
      }
    }
    if {!$rail || [llength $stubs] == 0} continue
    if {[dict size $stack] != 3} {
      utl::error FLW 911 "$net_name: no via stack from M2 to M5 on the edge rail at [ord::dbu_to_microns $edge] um to copy"
    }

    set layer [[ord::get_db_tech] findLayer M5]
    foreach stub $stubs {
      lassign $stub swire box y0 y1
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      odb::dbSBox_create $swire $layer [$box xMin] $y0 [$box xMax] $y1 STRIPE
      dict for {name via} $stack {
        odb::dbSBox_create $swire $via $x $edge STRIPE
      }
    }
    puts "edge rails: $net_name at [ord::dbu_to_microns $edge] um, [llength $stubs] M5 stubs joined"
  }
}

# Rows end 2.16 um short of each bank pair, and the nearest M5 strap can
# fall just beyond the row end, where it meets no rail. The rails beside
# bank 1 were then fed from one side only, 10.8 um away, and a leaf clock
# buffer at their end dropped 19.7 mV (2.8% at 1.25 times the workload's
# power). A VDD and a VSS strap are added on M5 over the last micron of the
# rows on the outer sides of each pair, joined to every rail and M6 strap
# of their net that they cross.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set strap_width [ord::microns_to_dbu 0.12]
set templates {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    set name [via_name $box]
    if {[regexp {^(VIA23|VIA34|VIA45)_1_} $name -> key] || [regexp {^(via5)_6_120_} $name -> key]} {
      dict set templates $key [$box getBlockVia]
    }
  }
}
if {[dict size $templates] != 4} {
  utl::error FLW 912 "bank edges: found vias [dict keys $templates], not VIA23, VIA34, VIA45 and via5"
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getBBox]
  }
}
set added 0
foreach bank $banks {
  foreach side {west east} {
    set neighbour 0
    foreach other $banks {
      if {($side eq "west" && [$other xMax] == [$bank xMin]) || ($side eq "east" && [$other xMin] == [$bank xMax])} {
        set neighbour 1
      }
    }
    if {$neighbour} continue
    if {$side eq "west"} {
      set row_end [expr {[$bank xMin] - $halo}]
      set centres [dict create VDD [expr {$row_end - [ord::microns_to_dbu 0.3]}] VSS [expr {$row_end - [ord::microns_to_dbu 0.6]}]]
    } else {
      set row_end [expr {[$bank xMax] + $halo}]
      set centres [dict create VDD [expr {$row_end + [ord::microns_to_dbu 0.3]}] VSS [expr {$row_end + [ord::microns_to_dbu 0.6]}]]
    }
    dict for {net_name x} $centres {
      set net [$block findNet $net_name]
      set swire [lindex [$net getSWires] 0]
      set crossings {}
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [$box xMin] > $x || [$box xMax] < $x} continue
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$centre < [$bank yMin] || $centre > [$bank yMax]} continue
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M2"} {
            lappend crossings [list $centre {VIA23 VIA34 VIA45}]
          } elseif {$layer eq "M6"} {
            lappend crossings [list $centre {via5}]
          }
        }
      }
      odb::dbSBox_create $swire $m5 [expr {$x - $strap_width / 2}] [$bank yMin] [expr {$x + $strap_width / 2}] [$bank yMax] STRIPE
      foreach crossing $crossings {
        lassign $crossing y vias
        foreach via $vias {
          odb::dbSBox_create $swire [dict get $templates $via] $x $y STRIPE
        }
      }
      incr added
    }
  }
}
puts "bank edges: $added M5 straps beside the banks"

# The operand pins stand on the die edge straight beyond their tile pins
# (floorplan.tcl), on M3 and M5, and reach 0.288 um in, past the edge rail.
# The M5 stubs above and their via stacks on the edge rail fall on the
# same tracks: in release 1.0, 92 pins overlapped a VSS stub or via and 18
# more stood closer than the layer's spacing, sign-off's lvs found VSS
# shorted with three operand outputs, and its drc 39 'M5 may not bend' at
# the south edge. Each such pin moves along its edge to the nearest track
# where it clears every supply shape and every other pin on its layer.
proc odn_supply_boxes {block layers} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          foreach via_box [[$box getBlockVia] getBoxes] {
            set name [[$via_box getTechLayer] getName]
            if {[lsearch -exact $layers $name] < 0} continue
            dict lappend shapes $name [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        } elseif {[lsearch -exact $layers [[$box getTechLayer] getName]] >= 0} {
          dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc odn_box_clear {box others spacing} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 + $spacing && $x1 > $a0 - $spacing && $y0 < $b1 + $spacing && $y1 > $b0 - $spacing} {
      return 0
    }
  }
  return 1
}

set pin_layers {M3 M5}
set supply [odn_supply_boxes $block $pin_layers]
set die [$block getDieArea]
set pins [dict create]
foreach term [$block getBTerms] {
  if {[[$term getNet] isSpecial]} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {[lsearch -exact $pin_layers $name] < 0} continue
      if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} continue
      dict lappend pins $name [list $term [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set moved 0
foreach name $pin_layers {
  if {![dict exists $pins $name]} continue
  set layer [$tech findLayer $name]
  set spacing [$layer getSpacing]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set entries [dict get $pins $name]
  set boxes [lmap entry $entries {lrange $entry 1 4}]
  set supply_boxes [expr {[dict exists $supply $name] ? [dict get $supply $name] : {}}]
  for {set i 0} {$i < [llength $entries]} {incr i} {
    lassign [lindex $entries $i] term x0 y0 x1 y1
    if {[odn_box_clear [list $x0 $y0 $x1 $y1] $supply_boxes $spacing]} continue
    set others [lreplace $boxes $i $i]
    set half [expr {($x1 - $x0) / 2}]
    set track [expr {round(double(($x0 + $x1) / 2 - $origin) / $step)}]
    set found ""
    for {set distance 1} {$distance <= 40 && $found eq ""} {incr distance} {
      foreach candidate [list [expr {$track - $distance}] [expr {$track + $distance}]] {
        set x [expr {$origin + $candidate * $step}]
        set box [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
        if {[odn_box_clear $box $supply_boxes $spacing] && [odn_box_clear $box $others $spacing]} {
          set found $x
          break
        }
      }
    }
    if {$found eq ""} {
      utl::error FLW 913 "[$term getName]: no free $name track within 40 of [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] um"
    }
    set edge [expr {$y0 <= [$die yMin] ? [$die yMin] : [$die yMax]}]
    place_pin -pin_name [$term getName] -layer $name \
      -location [list [ord::dbu_to_microns $found] [ord::dbu_to_microns $edge]] \
      -pin_size [list [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]] \
      -force_to_die_boundary
    lset boxes $i [list [expr {$found - $half}] $y0 [expr {$found + $half}] $y1]
    incr moved
  }
}

# every edge pin is checked again as placed
set supply [odn_supply_boxes $block $pin_layers]
set touching 0
foreach term [$block getBTerms] {
  if {[[$term getNet] isSpecial]} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {![dict exists $supply $name]} continue
      if {![odn_box_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [dict get $supply $name] [[$box getTechLayer] getSpacing]]} {
        incr touching
      }
    }
  }
}
if {$touching} {
  utl::error FLW 914 "$touching pins on M3 or M5 still touch a supply shape"
}
puts "edge pins: $moved moved off the supply shapes"
