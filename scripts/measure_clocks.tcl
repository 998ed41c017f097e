source $::env(ODN_ROOT)/scripts/measure_lib.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
measure::read_database
source $::env(LAYER_PARASITICS_FILE)
set corner $::env(CORNERS)

# parasitics come first, because the constraints measure the tree with them
if {$::env(ODN_MEASURE_SPEF) eq "placement"} {
  measure::note "parasitics estimated from placement, not extracted"
  estimate_parasitics -placement
} else {
  read_spef [measure::need $::env(ODN_MEASURE_SPEF) parasitics]
}
set ::clock_tree_built 1
read_sdc [measure::need $::env(ODN_MEASURE_SDC) constraints]
measure::note "latencies as timed in [file tail $::env(ODN_MEASURE_SDC)] at $corner, with its derates"

# every register clock pin is reached by exactly one clock
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  odn::fail "no clocks in [file tail $::env(ODN_MEASURE_SDC)]"
}
set sinks 0
foreach clock $clocks {
  incr sinks [llength [all_registers -clock $clock -clock_pins]]
}
set registers [llength [all_registers -clock_pins]]
if {$sinks != $registers} {
  odn::fail "$registers register clock pins, but $sinks reached by the clocks one each"
}

# latency and skew at the registers for each clock, as OpenSTA reports them
# with the tiles' own insertion. The rising edge at rising-edge registers
# gives the figures, and other edge pairs are shown only.
set latency [dict create]
foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 1
  set report [sta::redirect_string_end]
  puts -nonewline $report
  set edges ""
  set found [dict create]
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line in [list "" "Clock $clock" "min     max"] || [regexp {^-+$} $line]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edges ${from}_$to
    } elseif {[regexp {^([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} {
      dict set found $edges min $low
      dict set found $edges max $high
    } elseif {[regexp {^([-0-9.]+) skew$} $line -> value]} {
      dict set found $edges skew $value
    } elseif {![regexp {^[-0-9.]+\s+([-0-9.]+ source latency|network latency \S+|[-0-9.]+ internal clock latency)$} $line]} {
      odn::fail "clock latency report of $clock: unparsed line '$line'"
    }
  }
  if {![dict exists $found rise_rise skew]} {
    odn::fail "clock latency report of $clock has no rise to rise latency and skew"
    continue
  }
  dict set latency $clock [dict get $found rise_rise]
  measure::figure ${clock}_${corner}_latency_min [dict get $found rise_rise min] ps
  measure::figure ${clock}_${corner}_latency_max [dict get $found rise_rise max] ps
  measure::figure ${clock}_${corner}_skew [dict get $found rise_rise skew] ps
}

# rise arrival at a pin from the clock's rising edge, min and max
proc rise_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 1 $pin
  set report [sta::redirect_string_end]
  foreach line [split [string trim $report] "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) f ---:---\$" $line -> low high]} {
      return [list $low $high]
    }
  }
  odn::fail "no rise arrival of $clock at [get_full_name $pin]: [string trim $report]"
  return {}
}

# the tile's own insertion from the clock pin to its registers, rising
# edge, from the tile's Liberty view for this corner
proc tile_insertion {library} {
  set text [read [set channel [open $library]]]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    odn::fail "[file tail $library] does not give time in ps"
  }
  if {![regexp {pin\("core_clk"\) \{(.*?)\n    \}} $text -> pin]} {
    odn::fail "[file tail $library] has no pin core_clk"
    return {}
  }
  set insertion {}
  foreach bound {min max} {
    set pattern "timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)\"\\);"
    if {![regexp $pattern $pin -> value]} {
      odn::fail "[file tail $library] has no ${bound}_clock_tree_path at core_clk"
      return {}
    }
    lappend insertion $value
  }
  return $insertion
}

# top: the banks' and the tiles' clock pins, and the tiles' registers
# behind them with the insertion of the tile's view
if {$measure::level eq "odn_top"} {
  set library [measure::need $::env(ODN_TILE_VIEWS)/odn_tile_$corner.lib "tile view"]
  lassign [tile_insertion $library] inside_min inside_max
  set groups [dict create fakeram_256x128 {} odn_tile {}]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $groups $cell]} {
      dict lappend groups $cell $pin
    }
  }
  dict for {cell pins} $groups {
    if {[llength $pins] != 8} {
      odn::fail "core_clk reaches [llength $pins] clock pins of $cell, not 8"
    }
  }

  set arrivals [dict create]
  dict for {cell pins} $groups {
    foreach pin $pins {
      set arrival [rise_arrival $pin core_clk]
      if {![llength $arrival]} continue
      puts [format "core_clk at %-36s %8.1f %8.1f ps" [get_full_name $pin] {*}$arrival]
      dict lappend arrivals $cell {*}$arrival
    }
  }
  foreach {cell name} {fakeram_256x128 bank odn_tile tile} {
    if {![dict exists $arrivals $cell]} continue
    set values [dict get $arrivals $cell]
    measure::figure core_clk_${corner}_${name}_pin_latency_min [tcl::mathfunc::min {*}$values] ps
    measure::figure core_clk_${corner}_${name}_pin_latency_max [tcl::mathfunc::max {*}$values] ps
  }

  if {$inside_min ne "" && [dict exists $arrivals odn_tile] && [dict exists $latency core_clk]} {
    set values [dict get $arrivals odn_tile]
    set tile_min [expr {[tcl::mathfunc::min {*}$values] + $inside_min}]
    set tile_max [expr {[tcl::mathfunc::max {*}$values] + $inside_max}]
    set all_min [expr {min($tile_min, [dict get $latency core_clk min])}]
    set all_max [expr {max($tile_max, [dict get $latency core_clk max])}]
    measure::figure core_clk_${corner}_tile_insertion_min [format %.1f $inside_min] ps
    measure::figure core_clk_${corner}_tile_insertion_max [format %.1f $inside_max] ps
    measure::figure core_clk_${corner}_tile_register_latency_min [format %.1f $tile_min] ps
    measure::figure core_clk_${corner}_tile_register_latency_max [format %.1f $tile_max] ps
    measure::figure core_clk_${corner}_skew_with_tile_registers [format %.1f [expr {$all_max - $all_min}]] ps
  }
}

odn::finish "clocks at $corner"
