# The gated branches balanced again on a global route's parasitics
# (flow/odn_top/balance.tcl), in a session of its own: in the repair
# session, repair_design stopped with EST-0104 (inconsistent parasitics
# state) after the balancing's edits, even with a fresh global route
# between them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(ODN_FLOW_SDC)
source $::env(ODN_ROOT)/flow/odn_top/grt.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt
set_propagated_clock [all_clocks]
source $::env(ODN_ROOT)/flow/odn_top/balance.tcl

# The tree builder's own delay buffers (delaybuf_*) can leave gated
# branches late, and odn_balance_gates removes only its own (clkdly_*).
# In build e12 the chain delaybuf_58 to _62 ahead of the gates of
# u_fill.g_repeat[0] (A and B) and g_repeat[1] (A) put their registers
# 18 to 25 ps late on placement estimates and 84 to 94 ps late on this
# stage's global route, with no delay buffer of the balancer's to take out;
# sign-off found g_repeat[0]'s B register at the end of scan chain 38,
# which drives scan_out[38], 69.0 ps from the port registers' mean arrival
# at SS, against 44.45 ps (runs/top_after_release.rst).
#
# Each round, a tree-builder delay buffer is taken out, and its loads put
# on its input net, where every register behind it sits in a gated group
# more than half a step late: no ungated register, whose mean is the
# target, and no tile behind it; a bank behind it moves with the gate that
# shares its clock net, as in odn_balance_gates. One buffer a round per
# branch, up to eight rounds, arrivals read again after each round.
proc odn_behind {net gates} {
  set found [dict create groups {} blocked 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {![string match fakeram_* [$master getName]]} {
        dict set found blocked 1
      }
    } elseif {[dict exists $gates [$inst getName]]} {
      dict lappend found groups [$inst getName]
    } elseif {[$inst findITerm Y] ne "NULL" && ([[$inst findITerm Y] getNet] eq "NULL"
        || [llength [[[$inst findITerm Y] getNet] getITerms]] == 1)} {
      # the tree builder's dummy loads (clkload*) drive nothing
    } elseif {[$inst findITerm Y] ne "NULL"} {
      set below [odn_behind [[$inst findITerm Y] getNet] $gates]
      dict set found groups [concat [dict get $found groups] [dict get $below groups]]
      if {[dict get $below blocked]} {
        dict set found blocked 1
      }
    } else {
      # a register on the ungated tree, or a gate with no register
      dict set found blocked 1
    }
  }
  return $found
}

proc odn_remove_late_delay {} {
  set block [ord::get_db_block]
  estimate_parasitics -global_routing
  set groups [odn_register_groups]
  set gates [dict remove $groups ""]
  set step 30.0
  set removed 0
  for {set round 1} {$round <= 8} {incr round} {
    set target [odn_mean_arrival [dict get $groups ""]]
    set late [dict create]
    dict for {name pins} $gates {
      dict set late $name [expr {[odn_mean_arrival $pins] - $target}]
    }
    set moved [dict create]
    set changed 0
    dict for {name pins} $gates {
      if {[dict exists $moved $name] || [dict get $late $name] <= $step / 2} {
        continue
      }
      # the nearest tree-builder delay buffer upstream whose branch may move
      set net [[[$block findInst $name] findITerm CLK] getNet]
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$inst findITerm A] eq "NULL"} {
          break
        }
        if {[string match delaybuf_* [$inst getName]]} {
          set behind [odn_behind [$output getNet] $gates]
          if {[dict get $behind blocked]} {
            break
          }
          set branch [lsort -unique [dict get $behind groups]]
          set ok 1
          foreach group $branch {
            if {[dict exists $moved $group] || [dict get $late $group] <= $step / 2} {
              set ok 0
            }
          }
          if {$ok} {
            set input [[$inst findITerm A] getNet]
            set out [$output getNet]
            foreach iterm [$out getITerms] {
              if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
              }
            }
            puts [format "balance: round %d, %s taken out ahead of %s" $round [$inst getName] [join $branch {, }]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            foreach group $branch {
              dict set moved $group 1
            }
            incr removed
            incr changed
            break
          }
        }
        set net [[$inst findITerm A] getNet]
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -global_routing
  }
  set target [odn_mean_arrival [dict get $groups ""]]
  puts [format "balance: %d tree-builder delay buffers taken out; ungated mean %.1f ps" $removed $target]
  dict for {name pins} $gates {
    set offset [expr {[odn_mean_arrival $pins] - $target}]
    if {$offset > $step / 2} {
      puts [format "balance: %-40s still %.1f ps late" $name $offset]
    }
  }
}
odn_remove_late_delay
odn_balance_gates global_routing
detailed_placement
check_placement -verbose
source $::env(ODN_ROOT)/flow/odn_top/supply.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
