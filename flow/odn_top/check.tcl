# libraries; a clock gate held open by case analysis passes no rising edge
# in the timer, because the condition on its falling arc disables the
# default arc, so the sequential views are read without that condition
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set in [open $lib]
      set text [read $in]
      close $in
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set lib $::env(OBJECTS_DIR)/[file tail $lib]
      set out [open $lib w]
      puts -nonewline $out $text
      close $out
    }
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/$::env(ODN_CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set mode $::env(ODN_CHECK_MODE)
set stage $::env(ODN_CHECK_STAGE)
set corners $::env(CORNERS)

# a known bad case, to see the checks fail
if {[info exists ::env(ODN_CHECK_CASE)]} {
  source $::env(ODN_CHECK_CASE)
}

# parasitics come first, because the constraints measure the built tree
# with them
if {$stage eq "final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} elseif {$stage in {place cts route}} {
  estimate_parasitics -placement
}
if {$stage in {cts grt route final}} {
  set ::clock_tree_built 1
}

# constraints of the mode, each pattern matching something
odn::read_sdc_strict $::env(ODN_ROOT)/constraints/odn_top/$mode.sdc

# every endpoint, input and output timed against a clock or bounded by a
# set_max_delay; the timer lists the bounded ones as unconstrained too, and
# the scan inputs that are open until the chains are stitched
foreach finding [sta::check_timing_cmd 1 1 0 1 1 1 1] {
  set names [lrange $finding 1 end]
  set loose {}
  foreach name $names {
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port]
    } elseif {[llength $port]} {
      set paths [find_timing_paths -to $port]
    } elseif {[string match */SI $name] && [llength $pin] == 1 && [$pin net] eq "NULL"} {
      continue
    } elseif {[llength $pin]} {
      set paths [find_timing_paths -to $pin]
    } else {
      set paths {}
    }
    if {![llength $paths]} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    odn::fail "$mode: [lindex $finding 0] [llength $loose] with no bound: [lrange $loose 0 9]"
  }
}

# tiles and banks fixed inside the core, apart, on the grid and in their
# floorplan orientations, and every supply pin on the grid; standard cells
# are judged once they are placed
if {$stage eq "floorplan"} {
  odn::check_macros {R0 MX MY}
  odn::check_supply {VDD VSS} -floorplanning
} elseif {$stage ne "synth"} {
  odn::check_macros {R0 MX MY}
  odn::check_supply {VDD VSS}
  if {[catch {check_placement -verbose} result]} {
    odn::fail "placement: $result"
  }
}

# Scan, once stitched. The top's own chains run from scan_in to scan_out of
# the same bit through the flops of one clock, core_clk on 32 to 38 and
# hclk on 39; the tiles' chains pass straight from the ports to the tile.
# Links are followed through buffers.
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found $iterm
      }
    }
  }
  return $found
}

if {$stage in {place cts grt route final} && $mode eq "func"} {
  set chain_limit 1500
  set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
  set listed [split [string trim [read $listing]] "\n"]
  close $listing
  set traced {}
  set chained [dict create]
  foreach bit {32 33 34 35 36 37 38 39} {
    set clock [expr {$bit == 39 ? "hclk" : "core_clk"}]
    set flops {}
    set ends [reached [[$block findBTerm "scan_in\[$bit\]"] getNet]]
    while {[llength $ends] == 1 && ![string match scan_out* [lindex $ends 0]]} {
      set inst [[lindex $ends 0] getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $chained $inst]} break
      lappend flops $inst
      dict set chained $inst $bit
      lappend traced "$bit [llength $flops] [$inst getName]"
      set ends [reached [[$inst findITerm QN] getNet]]
    }
    set clocks [lsort -unique [lmap flop $flops {odn::clock_port [$flop findITerm CLK]}]]
    puts "chain $bit: [llength $flops] flops, clock $clocks, ends at [lmap end $ends {expr {[string match scan_out* $end] ? $end : [[$end getInst] getName]}}]"
    if {[llength $ends] != 1 || [lindex $ends 0] ne "scan_out\[$bit\]"} {
      odn::fail "chain from scan_in\[$bit\] does not end on scan_out\[$bit\] alone"
    }
    if {![llength $flops]} {
      odn::fail "chain from scan_in\[$bit\] holds no flop"
      continue
    }
    if {[llength $flops] > $chain_limit} {
      odn::fail "chain from scan_in\[$bit\] has [llength $flops] flops, over $chain_limit"
    }
    if {$clocks ne $clock} {
      odn::fail "chain from scan_in\[$bit\] runs on {$clocks}, not $clock"
    }
    if {[regexp {\.stage1\W} [[lindex $flops end] getName]]} {
      odn::fail "chain from scan_in\[$bit\] ends on synchronizer stage [[lindex $flops end] getName]"
    }
  }
  if {$traced ne $listed} {
    odn::fail "scan_chains.txt differs from the traced chains"
  }

  # every core_clk and hclk flop on a chain, no tck flop
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {[$master isBlock] || $clock_pin eq "NULL" || [string match ICG* [$master getName]]} continue
    set clock [odn::clock_port $clock_pin]
    if {$clock in {core_clk hclk} && ![dict exists $chained $inst]} {
      odn::fail "$clock flop [$inst getName] is on no chain"
    }
    if {$clock ni {core_clk hclk} && [dict exists $chained $inst]} {
      odn::fail "$clock flop [$inst getName] is on chain [dict get $chained $inst]"
    }
  }

  # tile chains: scan_in[4t+b] to the tile's scan_in[b], its scan_out[b] to
  # scan_out[4t+b]
  foreach inst [$block getInsts] {
    if {![regexp {^g_tile\\?\[(\d)\\?\]\.u_tile$} [$inst getName] -> tile]} continue
    for {set bit 0} {$bit < 4} {incr bit} {
      set port [expr {4 * $tile + $bit}]
      set ends [reached [[$block findBTerm "scan_in\[$port\]"] getNet]]
      set pin [$inst findITerm "scan_in\[$bit\]"]
      if {[llength $ends] != 1 || [lindex $ends 0] ne $pin} {
        odn::fail "scan_in\[$port\] does not reach [$inst getName]/scan_in\[$bit\] alone"
      }
      set ends [reached [[$inst findITerm "scan_out\[$bit\]"] getNet]]
      if {[llength $ends] != 1 || [lindex $ends 0] ne "scan_out\[$port\]"} {
        odn::fail "[$inst getName]/scan_out\[$bit\] does not reach scan_out\[$port\] alone"
      }
    }
  }
}

# global routing overflow
if {$stage eq "grt"} {
  set log [open $::env(LOG_DIR)/5_1_grt.log]
  set overflow [lindex [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)} [read $log]] end]
  close $log
  puts "global route overflow $overflow"
  if {$overflow eq ""} {
    odn::fail "no congestion report in 5_1_grt.log"
  } elseif {$overflow > 0} {
    odn::fail "global route overflow $overflow"
  }
}

# markers that the detailed router left
if {$stage eq "route"} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "router markers $markers"
  if {$markers} {
    odn::fail "$markers routing markers"
  }
}

# slack, and the core clock at the top's registers and inside the tiles,
# whose insertion delay their views give as clock tree paths
if {$stage in {place cts grt final}} {
  puts "slack $mode $corners"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
if {$stage in {cts grt final} && [llength $corners] == 1} {
  set view [lsearch -inline -glob $::env([string toupper $corners]_LIB_FILES) *odn_tile_*.lib]
  set in [open $view]
  set text [read $in]
  close $in
  set insertion {}
  foreach side {min max} {
    set pattern {pin\("core_clk"\).*?SIDE_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    regexp [string map [list SIDE $side] $pattern] $text -> time
    lappend insertion $time
  }
  set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
  set registers [mean_clock_arrival core_clk]
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == odn_tile" *] -filter "name == core_clk"] {
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    lappend arrivals [sta::time_sta_ui [lindex $times 1]]
  }
  puts [format "core_clk at %s: top registers %.1f ps, tile pins %.1f to %.1f ps, tile registers %.1f to %.1f ps" \
    $corners $registers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::min {*}$arrivals] + $insertion}] [expr {[tcl::mathfunc::max {*}$arrivals] + $insertion}]]
  report_clock_skew -digits 1
}

if {$stage ne "synth"} {
  report_design_area
  odn::report_cells
}

odn::finish "$stage checks in $mode at $corners"
