set block [ord::get_db_block]
set core [$block getCoreArea]
set chain_limit 1500

# scan flops by clock, from south to north
set domains [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [odn::clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked from $clock"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# The top's scan ports sit together on the west edge, so each chain takes an
# equal band of its clock's flops, runs east along the lower half of the
# band and returns west along the upper half.
set plan [dict create core_clk {32 33 34 35 36 37 38} hclk {39}]
set report {}
set order {}
dict for {clock bits} $plan {
  set flops [lsort -integer -index 2 [lsort -integer -index 1 [dict get $domains $clock]]]
  set count [llength $flops]
  set chains [llength $bits]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $bits $chain]
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set middle [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
    set chain_flops [lmap flop [concat $outward $back] {lindex $flop 0}]
    if {[llength $chain_flops] > $chain_limit} {
      error "chain $bit would take [llength $chain_flops] flops, over $chain_limit"
    }

    # A synchronizer's first stage (stage1 in odn_sync and odn_reset_sync)
    # must not drive a scan output, so it moves one place up the chain.
    set last [expr {[llength $chain_flops] - 1}]
    while {$last > 0 && [regexp {\.stage1\W} [[lindex $chain_flops $last] getName]]} {
      set flop [lindex $chain_flops $last]
      lset chain_flops $last [lindex $chain_flops $last-1]
      lset chain_flops $last-1 $flop
      incr last -1
    }

    set scan_in "scan_in\[$bit\]"
    set net [[$block findBTerm $scan_in] getNet]
    set position 0
    foreach inst $chain_flops {
      lappend order "$bit [incr position] [$inst getName]"
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # the RTL ties the top's scan outputs low until the chains are in
    set scan_out "scan_out\[$bit\]"
    set port [$block findBTerm $scan_out]
    set tie_net [$port getNet]
    foreach iterm [$tie_net getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $port connect $net
    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
      odb::dbNet_destroy $tie_net
    }

    lappend report [format "chain %d: %s to %s, %s, %d flops" \
      $bit $scan_in $scan_out $clock [llength $chain_flops]]
  }
}

# port buffers, which buffer_ports leaves out on unused inputs, on tied
# outputs and on inputs under case analysis. insert_buffer stops on
# parasitics estimated before the chains were connected.
estimate_parasitics -placement
set buffer_cell BUFx2_ASAP7_75t_R
set ports {scan_mode}
dict for {clock bits} $plan {
  foreach bit $bits {
    lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
foreach port $ports {
  set box [[$block findBTerm $port] getBBox]
  set location [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$box yMin]]]
  set net [[$block findBTerm $port] getNet]
  if {[string match scan_out* $port]} {
    set loads [get_ports $port]
  } else {
    set loads [get_pins -of_objects [get_nets [$net getName]]]
  }
  set name [string map {[ _ ] {}} $port]
  insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# QN drives each next SI, so every flop inverts the shifted data
foreach line $report {
  puts "scan: $line"
}
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing [join $order "\n"]
close $listing
