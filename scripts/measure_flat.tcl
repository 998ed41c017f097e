source $::env(ODN_ROOT)/scripts/measure_lib.tcl
set corner $::env(ODN_MEASURE_CORNER)
set paths 5

# both levels' routed netlists, each with its own parasitics
foreach library $::env(ODN_FLAT_LIBS) {
  read_liberty [measure::need $library Liberty]
}
read_verilog [measure::need $::env(ODN_TILE_NETLIST) "tile netlist"]
read_verilog [measure::need $measure::database "top netlist"]
link_design odn_top

set tiles [get_cells -filter "ref_name == odn_tile" *]
if {[llength $tiles] != 8} {
  odn::fail "the top holds [llength $tiles] tiles, not 8"
}
read_spef [measure::need $::env(ODN_TOP_SPEF) "top parasitics"]
set tile_spef [measure::need $::env(ODN_TILE_SPEF) "tile parasitics"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

set ::clock_tree_built 1
read_sdc [measure::need $::env(ODN_MEASURE_SDC) constraints]
if {[info exists ::env(ODN_CHECK_CASE)] && $::env(ODN_CHECK_CASE) ne ""} {
  measure::note "bad case [file tail $::env(ODN_CHECK_CASE)]"
  source $::env(ODN_CHECK_CASE)
}
measure::note "flat timing of [llength $tiles] tiles in the top, [file tail $::env(ODN_MEASURE_SDC)] at $corner"

# every driver with a load carries parasitics, while the tree's dummy loads
# and unused inputs drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report]} {
  odn::fail "unparsed parasitic annotation report"
}
set unannotated 0
foreach line [split $report "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    incr unannotated
  }
}
measure::figure unannotated_loaded_drivers_$corner $unannotated drivers
if {$unannotated} {
  odn::fail "$unannotated drivers of loaded nets without parasitics"
}

# The ports' budgets count from the mean clock arrival at the top's own
# registers, where sign-off times them. In the flat netlist that mean
# counts every tile's registers too (build e15: the reference sat at a tile
# register, 614 ps at SS, against about 749 ps for the top's), so port
# paths are only reported here, and then set false for the judged figures.
proc worst {check args} {
  set ends [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  set slack [lindex [lsort -real [lmap end $ends { $end slack }]] 0]
  return [format %.1f [expr {1e12 * $slack}]]
}
set inputs [all_inputs -no_clocks]
foreach {check name} {max setup min hold} {
  foreach label {input output} arguments [list [list -from $inputs] [list -to [all_outputs]]] {
    set slack [worst $check {*}$arguments]
    if {$slack eq ""} {
      odn::fail "no $name path from or to a port"
      continue
    }
    measure::figure port_${label}_${name}_wns_$corner $slack ps
  }
}
set_false_path -from $inputs
set_false_path -to [all_outputs]

# whole design, between registers and macros
foreach {check name} {max setup min hold} {
  set slack [worst $check]
  if {$slack eq ""} {
    odn::fail "no $name path between registers"
    continue
  }
  measure::figure ${name}_wns_$corner $slack ps
  if {$slack < 0} {
    odn::fail "$name slack $slack ps at $corner"
  }
}

# the worst paths through a tile's ports
proc report_ends {ends format} {
  set options [list -format $format -digits 1]
  sta::parse_report_path_options report_ends options full 0
  sta::report_path_ends $ends
}
set boundary [get_pins -of_objects $tiles]
foreach {check name} {max setup min hold} {
  set ends [find_timing_paths -path_delay $check -through $boundary -group_path_count $paths -sort_by_slack]
  if {![llength $ends]} {
    odn::fail "no $name path crosses a tile's boundary"
    continue
  }
  measure::figure boundary_${name}_wns_$corner [format %.1f [expr {1e12 * [[lindex $ends 0] slack]}]] ps
  report_ends $ends end
  report_ends [lrange $ends 0 0] full
}

odn::finish "flat timing at $corner"
