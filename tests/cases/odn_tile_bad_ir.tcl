# the workload's power three times over, in a table of its own
set original [open $::env(ODN_POWER_TABLE)]
set tripled [file join $::env(ODN_MEASURE_OUT) [file rootname [file tail $::env(ODN_POWER_TABLE)]]_tripled.tsv]
set copy [open $tripled w]
puts $copy [gets $original]
while {[gets $original line] >= 0} {
  set fields [split $line \t]
  puts $copy [join [list {*}[lrange $fields 0 1] {*}[lmap value [lrange $fields 2 end] {expr {3 * $value}}]] \t]
}
close $original
close $copy
set ::env(ODN_POWER_TABLE) $tripled
