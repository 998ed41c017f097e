source $::env(ODN_ROOT)/scripts/measure_lib.tcl
measure::read_database

set limit 28.0

# standard cells by threshold voltage, without taps, fill, decap and macros
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set kind [measure::kind $master]
  if {$kind eq "unknown"} {
    odn::fail "instance [$inst getName] has LEF class [$master getType], which is not counted"
  }
  if {$kind ne "cell"} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    odn::fail "cell [$inst getName] of [$master getName] has no threshold voltage in its name"
    continue
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + [measure::area $master]}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
  odn::fail "no standard cells"
  odn::finish "SLVT share"
}

puts "standard cells without taps, fill and decap, by threshold voltage"
dict for {flavor count} $counts {
  puts [format "  %-3s %7d cells %5.1f%%  %8.1f um2" $flavor $count \
    [expr {100.0 * $count / $cells}] [dict get $areas $flavor]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
measure::figure standard_cells $cells cells
measure::figure slvt_cells [dict get $counts SL] cells
measure::figure slvt_share [format %.2f $share] %
measure::figure slvt_area_share [format %.2f [expr {100.0 * [dict get $areas SL] / $area}]] %
if {$share > $limit} {
  odn::fail [format "SLVT share %.2f%% of cells, over %.0f%%" $share $limit]
}

odn::finish "SLVT share"
