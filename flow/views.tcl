source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner $::env(CORNERS)
set views $::env(ODN_VIEWS)
set name $::env(DESIGN_NAME)_$corner

# write_timing_model adds an input's driving cell into every arc from it,
# the clock's too, so the constraints are read here without driving cells
rename set_driving_cell odn_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(ODN_VIEWS_SDC)] ? $::env(ODN_VIEWS_SDC) : $::env(ODN_FLOW_SDC)}]
rename set_driving_cell {}
rename odn_set_driving_cell set_driving_cell

# The model's setup and hold constraints are single values, taken at one
# slew on the data inputs: the larger the slew, the larger the setup and the
# smaller the hold. The model is written twice: with an ideal edge on the
# data inputs, which gives the largest hold, and with ODN_VIEWS_INPUT_SLEW
# (ps), which gives the setup. The view takes its hold constraints from the
# first and everything else from the second, and states that slew as each
# data input's max_transition, so that the top's repair and sign-off keep
# every tile input at or under the slew that its setup was taken at.
set bound $::env(ODN_VIEWS_INPUT_SLEW)
set edge_lib $views/${name}_edge.lib
set bound_lib $views/${name}_bound.lib
write_timing_model -library_name $name $edge_lib
set data_inputs [all_inputs -no_clocks]
set_input_transition $bound $data_inputs
write_timing_model -library_name $name $bound_lib
set bounded {}
foreach port $data_inputs {
  dict set bounded [get_full_name $port] 1
}

proc read_lines {path} {
  set f [open $path r]
  set lines [split [read $f] "\n"]
  close $f
  return $lines
}

# the constraint values of one type, each pin's in the order written
proc constraint_values {lines type} {
  set values {}
  set pin ""
  set kind ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> kind]} {
    } elseif {$kind eq $type && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
      dict lappend values $pin $value
    }
  }
  return $values
}

set edge_lines [read_lines $edge_lib]
set bound_lines [read_lines $bound_lib]
set hold [constraint_values $edge_lines hold_rising]
if {[llength $edge_lines] != [llength $bound_lines]} {
  error "views.tcl: the models at an ideal edge and at $bound ps differ in shape"
}

set out [open $views/$name.lib w]
set pin ""
set kind ""
set taken {}
set limits 0
foreach line $bound_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
    puts $out $line
  } elseif {[regexp {^\s*(bus|cell)\(} $line]} {
    set pin ""
    puts $out $line
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ne ""
            && [dict exists $bounded $pin]} {
    puts $out $line
    puts $out "${indent}max_transition : $bound;"
    incr limits
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> kind]} {
    puts $out $line
  } elseif {$kind eq "hold_rising" && [regexp {^(\s*)values\("[^"]+"\);} $line -> indent]} {
    set index [expr {[dict exists $taken $pin] ? [dict get $taken $pin] : 0}]
    puts $out "${indent}values(\"[lindex [dict get $hold $pin] $index]\");"
    dict set taken $pin [expr {$index + 1}]
  } else {
    puts $out $line
  }
}
close $out
file delete $edge_lib $bound_lib

# every hold value of the edge model is used once, and every data input
# has its limit
set used 0
dict for {pin values} $hold {
  if {![dict exists $taken $pin] || [dict get $taken $pin] != [llength $values]} {
    error "views.tcl: the hold constraints of $pin were not all taken"
  }
  incr used [llength $values]
}
if {$limits != [dict size $bounded]} {
  error "views.tcl: $limits max_transition limits written for [dict size $bounded] data inputs"
}
puts "views.tcl: $name.lib, setup at $bound ps on [dict size $bounded] data inputs, $used hold values at an ideal edge"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
