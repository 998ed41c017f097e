foreach library [lsort [glob $::env(ODN_ROOT)/flow/lib/*.tcl]] {
  source $library
}

namespace eval measure {
  variable level $::env(DESIGN_NAME)
  variable database $::env(RESULTS_DIR)/$::env(ODN_MEASURE_DB)
}

# every figure names its level and the database that it was made from
proc measure::figure {name value unit} {
  variable level
  variable database
  puts "FIGURE $level $name $value $unit $database"
}

proc measure::note {message} {
  puts "NOTE $message"
}

# a missing input stops the run as a failure
proc measure::need {path what} {
  if {![file readable $path]} {
    odn::fail "no $what: $path"
    odn::finish "inputs"
  }
  return $path
}

# the database, and the bad case's changes to it when one is given
proc measure::read_database {} {
  variable database
  read_db [measure::need $database database]
  if {[info exists ::env(ODN_CHECK_CASE)] && $::env(ODN_CHECK_CASE) ne ""} {
    measure::note "bad case [file tail $::env(ODN_CHECK_CASE)]"
    uplevel #0 [list source $::env(ODN_CHECK_CASE)]
  }
}

proc measure::area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# standard cell, tap, macro or fill and decap, by the master's LEF class
proc measure::kind {master} {
  set type [$master getType]
  if {[$master isFiller] || [string match DECAP* [$master getName]] || $type eq "CORE_SPACER"} {
    return fill
  }
  if {[string match BLOCK* $type]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {[string match CORE* $type]} {
    return cell
  }
  return unknown
}
