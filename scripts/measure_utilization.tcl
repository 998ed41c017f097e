source $::env(ODN_ROOT)/scripts/measure_lib.tcl
measure::read_database

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# areas by kind
set areas [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [measure::kind $master]
  if {$kind eq "unknown"} {
    odn::fail "instance [$inst getName] has LEF class [$master getType], which is not counted"
    continue
  }
  if {![$inst isPlaced]} {
    odn::fail "instance [$inst getName] is not placed"
    continue
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [measure::area $master]}]
  if {$kind eq "macro"} {
    dict incr macros [$master getName]
  }
}
set cells [expr {[dict get $areas cell] + [dict get $areas tap]}]
set macro_area [dict get $areas macro]

puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "standard cells and taps %.1f um2 (taps %.1f um2), macros %.1f um2 (%s), fill and decap %.1f um2 not counted" \
  $cells [dict get $areas tap] $macro_area $macros [dict get $areas fill]]
measure::figure die_area [format %.1f $die_area] um2
measure::figure core_area [format %.1f $core_area] um2
measure::figure cell_area [format %.1f $cells] um2
measure::figure macro_area [format %.1f $macro_area] um2

# The tile's utilization is the specification's: standard cells with taps,
# buffers and tree, and the monitor, over the core. The specification gives
# the top none, so cells and every macro (tiles and banks) are counted there.
if {$measure::level eq "odn_tile"} {
  if {[dict keys $macros] ne "odn_monitor" || [dict get $macros odn_monitor] != 1} {
    odn::fail "the tile holds macros $macros, not the monitor alone"
  }
  set target 52.0
  set window 2.0
  set utilization [expr {100.0 * ($cells + $macro_area) / $core_area}]
  puts "utilization: standard cells with taps, buffers and tree, and the monitor, over the core"
  measure::figure utilization [format %.2f $utilization] %
  if {abs($utilization - $target) > $window} {
    odn::fail [format "utilization %.2f%%, not within %.0f points of %.0f%%" $utilization $window $target]
  }
} else {
  set utilization [expr {100.0 * ($cells + $macro_area) / $core_area}]
  set open_core [expr {$core_area - $macro_area}]
  puts "utilization: the specification defines none for the top, so standard cells with taps and the tile and bank macros over the core"
  measure::figure utilization [format %.2f $utilization] %
  puts "cell density: standard cells with taps over the core outside the macros"
  measure::figure cell_density [format %.2f [expr {100.0 * $cells / $open_core}]] %
}

odn::finish "utilization"
