# Repeaters for the tiles' scan links, planned on the routed top.
#
# The 32 tile chains run from scan_in on the west edge to the tiles and
# back to scan_out, up to about 460 um each way. Sign-off times the scan
# ports in every mode at the specification's 40% budget, and the tiles'
# registers are clocked about 120 ps ahead of the top's mean arrival that
# the budgets count from (the tile's pin at 328 ps, its own insertion
# 242 to 293 ps, the top's registers at about 745 ps at SS), so these
# links have about 210 ps of wire at SS. The flow's repair left them with a
# few buffers far apart: in release 1.0 the link to tile 3's scan_in[1]
# took 295 ps through four buffers, 181 ps of it on its last 32.7 fF, and
# missed by 83.5 ps (sign-off, func, SS).
#
# Each link longer than odn_scan_reach microns loses its buffers, and new
# ones are set along its L-shaped path (along the spine from the port,
# then to the tile pin), at most odn_scan_step microns apart: the first a
# micron inside the port; on an output link the last odn_scan_near microns
# from the tile pin, which the tile drives through a small cell, and on an
# input link a step short of the pin, whose load is small. A point over a
# bank moves along the spine to the bank's nearer side. The ECO's repair
# then sizes them and mends hold; legalisation and routing follow.
#
# Trials on release 1.0's routed top, timed with placement estimates
# (func, SS), worst input link scan_in[12] and worst output link
# scan_out[31], before: -84.5 and -82.1 ps. Keeping the port buffer and
# spacing the rest evenly: steps of 45, 60, 80 and 100 um gave -84.1/-88.2,
# -58.0/-64.0, -36.9/-54.4 and -43.1/-79.4 ps (100 um with BUFx16f). With
# a buffer at each end of every link, 80 um: -66.9/-44.2 ps; the end
# buffer at the tile's input pin only added delay, so inputs have none:
# -36.8/-44.2 ps, with 139 buffers taken out and 257 set on 56 links.

set odn_scan_step 80.0
set odn_scan_near 3.0
set odn_scan_reach 30.0
set odn_scan_cell BUFx12f_ASAP7_75t_L

proc odn_scan_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|HB)} $master] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# signal loads of a net, without its driver
proc odn_scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc odn_scan_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the STA pin or port of an ODB terminal
proc odn_scan_sta {term} {
  if {[string match *dbBTerm* $term]} {
    return [get_ports [$term getName]]
  }
  return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# a buffer is set ahead of the load, at a point in DBU; returns its input
proc odn_scan_insert {load point name dbu} {
  insert_buffer -buffer_cell $::odn_scan_cell -load_pins [odn_scan_sta $load] \
    -location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_out
  set driver [[$load getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ${name}* [[$driver getInst] getName]]} {
    utl::error FLW 925 "$name: the buffer set ahead of [odn_scan_sta_name $load] is not found"
  }
  return [[$driver getInst] findITerm A]
}

proc odn_scan_sta_name {term} {
  return [get_full_name [odn_scan_sta $term]]
}

# A buffer is taken out by the resizer, which keeps the parasitics in step
# (taken out through ODB, the next insert_buffer stopped with EST-0104);
# its input net takes over its loads. remove_buffers with no instance
# strips every buffer, so the name is checked first and the buffer's
# absence after.
proc odn_scan_remove {inst} {
  set name [$inst getName]
  if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
    utl::error FLW 926 "buffer '$name' is not found by its name"
  }
  remove_buffers $name
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 927 "buffer $name was not taken out"
  }
}

# Points along the path from the port end p to the tile end t, first along
# x, then y, at most step apart, the first a micron from p. With near > 0
# the last stands near microns short of t; with near 0 a step short of it.
# Returns the path's length and the points.
proc odn_scan_points {p t step near banks margin dbu} {
  lassign $p x0 y0
  lassign $t x1 y1
  set horizontal [expr {abs($x1 - $x0)}]
  set length [expr {$horizontal + abs($y1 - $y0)}]
  set first [expr {1.0 * $dbu}]
  if {$near > 0} {
    set last [expr {max($first, $length - $near * $dbu)}]
    set count [expr {int(ceil(($last - $first) / $step)) + 1}]
    set spacing [expr {$count == 1 ? 0 : ($last - $first) / ($count - 1)}]
  } else {
    set count [expr {max(1, int(ceil(($length - $first) / $step)))}]
    set spacing [expr {($length - $first) / $count}]
  }
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set d [expr {$first + $spacing * $i}]
    if {$d <= $horizontal} {
      set x [expr {$x0 + ($x1 > $x0 ? $d : -$d)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($d - $horizontal)}]
    }
    foreach bank $banks {
      lassign $bank bx0 by0 bx1 by1
      if {$x > $bx0 - $margin && $x < $bx1 + $margin && $y > $by0 - $margin && $y < $by1 + $margin} {
        set x [expr {$x - $bx0 < $bx1 - $x ? $bx0 - $margin : $bx1 + $margin}]
      }
    }
    lappend points [list [expr {round($x)}] [expr {round($y)}]]
  }
  return [list $length $points]
}

# the buffers of a link, from the port end, and the tile's terminal
proc odn_scan_link {block direction bit} {
  set port [$block findBTerm "scan_$direction\[$bit\]"]
  set net [$port getNet]
  set buffers {}
  while 1 {
    if {$direction eq "in"} {
      set loads [odn_scan_loads $net]
      if {[llength $loads] != 1} {
        utl::error FLW 921 "scan_in\[$bit\]: [$net getName] has [llength $loads] loads, not one"
      }
      set term [lindex $loads 0]
    } else {
      set term [$net getFirstOutput]
      if {$term eq "NULL"} {
        utl::error FLW 923 "scan_out\[$bit\]: [$net getName] has no driver"
      }
    }
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "odn_tile"} {
      return [list $port $buffers $term]
    }
    if {![odn_scan_is_buffer $inst]} {
      utl::error FLW 922 "scan_$direction\[$bit\]: [$inst getName] on the link is not a buffer"
    }
    lappend buffers $inst
    set next [$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]]
    set net [$next getNet]
    if {$direction eq "out" && [llength [odn_scan_loads $net]] != 1} {
      utl::error FLW 924 "scan_out\[$bit\]: [$net getName] has more than one load"
    }
  }
}

proc odn_scan_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$::odn_scan_step * $dbu}]
  set margin [expr {3.0 * $dbu}]
  set core [$block getCoreArea]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set inserted 0
  set removed 0
  set links 0
  for {set bit 0} {$bit < 32} {incr bit} {
    foreach direction {in out} {
      lassign [odn_scan_link $block $direction $bit] port buffers tile_term
      lassign [odn_scan_centre [$port getBBox]] px py
      set start [list [expr {max($px, [$core xMin])}] $py]
      set end [odn_scan_centre [$tile_term getBBox]]
      set near [expr {$direction eq "out" ? $::odn_scan_near : 0}]
      lassign [odn_scan_points $start $end $step $near $banks $margin $dbu] length points
      if {$length < $::odn_scan_reach * $dbu} {
        continue
      }
      foreach inst $buffers {
        odn_scan_remove $inst
        incr removed
      }
      # each buffer is set ahead of the load that is furthest down the link
      if {$direction eq "in"} {
        set load $tile_term
        set order [lreverse $points]
      } else {
        set load $port
        set order $points
      }
      set index 0
      foreach point $order {
        set load [odn_scan_insert $load $point "scan_${direction}${bit}_repeater$index" $dbu]
        incr index
      }
      incr inserted $index
      incr links
      puts [format "scan repeaters: scan_%s\[%d\], %.1f um, %d buffers taken out, %d set" \
        $direction $bit [expr {double($length) / $dbu}] [llength $buffers] $index]
    }
  }
  puts "scan repeaters: $removed buffers taken out and $inserted set on $links of the 64 tile scan links"
}

odn_scan_repeaters
