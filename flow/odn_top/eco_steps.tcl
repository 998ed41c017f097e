# Extraction of the routed database DB, in a session of its own, read for
# every corner. extract_parasitics rewrites the wires of the database that
# it reads, and the detailed router then finds kept wires disconnected: on
# the flow's gcd design on this kit, with the extraction in the same
# session, odn::eco_reroute stopped with 41 of 441 nets reported as "pin
# not visited" (DRT-0206) and 5,716 violations after its first pass; with
# the extraction in a session of its own, the router reached 0 violations,
# 7 nets' wires differed beside the one new net, and no pin's hold slack
# moved by more than 1.3 ps (runs/top_after_release.rst).
proc odn::eco_parasitics {db parasitics} {
  set script $parasitics.tcl
  set out [open $script w]
  puts $out "read_db {$db}"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
  puts $out "write_spef {$parasitics}"
  close $out
  file delete $parasitics
  exec [info nameofexecutable] -exit -no_init -no_splash $script >@ stdout 2>@ stderr
  if {![file exists $parasitics]} {
    error "eco: the extraction of $db wrote no $parasitics"
  }
  # Nets that the repair makes or changes lose their extracted parasitics.
  # With no estimate chosen the resizer timed them on wire-load models
  # (EST-0027): in release 1.0's top it put a BUFx2 halfway along the net
  # from the west edge to tile 7's scan_in[2], which routed at 42 fF, and
  # sign-off found there its worst slew (349 ps) and its worst setup path
  # (-114.3 ps). Placement estimates are chosen first, so that the changed
  # nets get them, and the extraction is read over them for every other net.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
  set ::clock_tree_built 1
  read_sdc $::env(ODN_FLOW_SDC)
}

# Each signal net's pins and global route (the guides that the last route
# kept in the database), taken before the repair, for odn::eco_reroute
proc odn::eco_net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set nets [$net getName] [list [odn::net_pins $net] $guides]
  }
  return $nets
}

# a net's pins, sorted, each as instance/pin or as the port's name
proc odn::net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

# Routes every net again, with a fresh global route. With ODN_ECO_KEEP_WIRES
# set to 1 it routes only the nets that the repair changed, and keeps the
# wires and global routes of the others. A net is routed again when it is new, when its pins
# changed (a buffer put in or taken out) or when one of its cells is new or
# resized. Every wire used to be taken out and the design routed again from
# a fresh global route, and each such route moved hold by 20 to 40 ps from
# the repair's figure, on a few changed cells as on many: the second slew
# stage of build e19 changed 27 cells, met hold at +5.1 ps before its route
# and read -23.3 ps after it (runs/top_after_release.rst). The global route
# is a fresh one, for the changed nets' guides, and every other net then
# gets its own guides back. An earlier stage that took out only the
# changed nets' wires, with neither that nor the extraction in a session
# of its own (odn::eco_parasitics), saw the detailed router route every
# net of the top again (506,310 violations at 30% of its first pass); with
# the guides put back, on the flow's gcd design on this kit, the router kept
# the wires of every net that was not routed again
# (runs/top_after_release.rst). The incremental global route
# is not used: after 1,416 changed cells in build e18 it was still in its
# maze routing after an hour, and the hold buffer trim's remove_buffers
# stops it (GRT-0703). The caller has legalised its changes.
proc odn::eco_reroute {parasitics snapshot changed} {
  set block [ord::get_db_block]
  set changed_names [dict create]
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    # a net without guides in the snapshot (a new one among them) is
    # routed again, so that every kept wire has its own guides
    set again [expr {![dict exists $snapshot $name]
      || [lindex [dict get $snapshot $name] 0] ne [odn::net_pins $net]
      || ![llength [lindex [dict get $snapshot $name] 1]]}]
    foreach term [$net getITerms] {
      if {[dict exists $changed_names [[$term getInst] getName]]} {
        set again 1
      }
    }
    # Every net is routed again unless ODN_ECO_KEEP_WIRES is 1: with the
    # wires of unchanged nets kept, build e22's ECO stage stopped in its
    # detailed route with DRT-1231 (u_ahb.snapshot_b_base[21]'s SE pin, on
    # a net that the repair did not touch, had no access point).
    if {!([info exists ::env(ODN_ECO_KEEP_WIRES)] && $::env(ODN_ECO_KEEP_WIRES))} {
      set again 1
    }
    if {$again} {
      dict set touched $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  if {[dict size $touched]} {
    odn::eco_route $snapshot $touched
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # The routed database is written before the extraction, which drops the
  # router's patch shapes (sign-off's routing check found 22,319 M2 min-area
  # violations in release 1.0, where it was written after); then a new
  # extraction is read
  write_db $::env(RESULTS_DIR)/5_route.odb
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
}

# a fresh global route for the nets without wires, every other net's own
# guides put back, and the detailed route
proc odn::eco_route {snapshot touched} {
  set block [ord::get_db_block]

  # pin access and global route as the flow's global routing step runs them
  set access {}
  foreach {variable option} {dbProcessNode -db_process_node
      VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend access $option $::env($variable)
    }
  }
  pin_access {*}$access
  set global {}
  if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
    set global $::env(GLOBAL_ROUTE_ARGS)
  }
  global_route -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_$::env(RUN_LOG_NAME_STEM).rpt {*}$global

  set kept 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
      continue
    }
    $net clearGuides
    foreach guide [lindex [dict get $snapshot $name] 1] {
      lassign $guide layer via box congested jumper term
      set made [odb::dbGuide_create $net $layer $via $box $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $term
    }
    incr kept
  }
  puts "eco: $kept nets keep their guides and wires"

  set arguments $access
  foreach {variable option} {OR_SEED -or_seed OR_K -or_k} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend arguments $option $::env($variable)
    }
  }
  # the router's own limit of passes: with 30 it stopped at 12 violations
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$arguments
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

# Setup repair with a margin on every path but the scan links. The scan
# ports carry the specification's 40% port budget in func and mbist too,
# and the far tiles' links miss it by up to about 200 ps (signoff/pending),
# so repair_timing spends its moves on them first and leaves the paths
# just under zero as they are: on e16 read with the bounded tile views,
# sign-off found tile 0's core_rst_n at -3.0 ps and a fill word at -2.1 ps,
# and flat timing reads the core_rst_n paths 4 to 8 ps worse than the
# views do. With the links set false for setup in this session alone, a
# probe on e16 met all eight endpoints under 10 ps in 18 moves
# (runs/top_after_release.rst). Hold on the links stays timed, and the
# exceptions are taken out again, so that the figures count the links.
proc odn::eco_setup_margin {margin} {
  set links_in [get_ports scan_in*]
  set links_out [get_ports scan_out*]
  set_false_path -setup -from $links_in
  set_false_path -setup -to $links_out
  odn::eco_figures "without the scan links, before setup repair at $margin ps"
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $margin
  odn::eco_figures "without the scan links, after setup repair at $margin ps"
  odn::trim_hold_buffers [expr {$margin + 40}] 30
  odn::eco_figures "without the scan links, after the hold buffer trim"
  unset_path_exceptions -setup -from $links_in
  unset_path_exceptions -setup -to $links_out
}

# The tile views give every data input a max_transition (flow/views.tcl),
# at which their setup constraints were taken. repair_design judges a net
# by its driver's limit and leaves these load pins over theirs: on e16 read
# with the bounded views, 98 tile inputs at SS were over 150 ps, worst
# tile 3's fill_a_data[7] at 248 ps behind a BUFx3 and 103 um of wire, and
# repair_design changed none of them. Each tile input over the given share
# of its limit gets a buffer of its own at the pin; the buffer's input then
# takes the long wire, against the cell's own limit. The names begin with
# a letter whatever the tag: in build e17 the first slew stage, tagged with
# its log stem, named a buffer 5_5_eco_slew_tile_input_029912 and its net,
# the netlist writer left both unescaped, and every simulation of the final
# netlist stopped on them.
proc odn::repair_tile_input_slew {share buffer tag} {
  set view [open $::env(ODN_TILE_VIEWS)/odn_tile_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {max_transition : ([0-9.]+);} $text -> limit]} {
    error "eco: the tile's slow view gives no max_transition"
  }
  set count 0
  foreach inst [get_cells -filter "ref_name == odn_tile"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[string match *core_clk [get_full_name $pin]]} continue
      if {[get_property $pin slew_max] <= $share * $limit} continue
      set location [[sta::sta_to_db_pin $pin] getAvgXY]
      set x [ord::dbu_to_microns [lindex $location 1]]
      set y [ord::dbu_to_microns [lindex $location 2]]
      insert_buffer -buffer_cell $buffer -load_pins $pin -location [list $x $y] \
        -buffer_name tile_input_${tag}_$count -net_name tile_input_net_${tag}_$count
      incr count
    }
  }
  puts "eco: $count tile inputs over [expr {$share * $limit}] ps given a buffer ($buffer)"
}

# The hold repairs of the clock tree, global route and ECO stages each add
# buffers, and none takes out those that a later stage no longer needs: in
# build e18 the wr_data inputs reached the write beat registers through up
# to ten of them, the beat registers missed setup by 79.8 ps at SS after
# the ECO stage, and their hold slack at FF was 92.4 ps. The setup repair
# keeps every buffer (-skip_buffer_removal). Here, on each path under
# setup_margin, the first hold buffer whose removal leaves its output more
# than hold_margin of hold slack is taken out, again until the path meets
# the margin or has no such buffer. A full route moved these paths by
# about 40 ps and hold by 21 ps in build e19's ECO stage (by 40 ps in a
# probe on e18), so the stages call it 40 ps above their setup margin and
# with 30 ps of hold.
# On e19's ECO database, on the first slew stage's extraction, this took
# out 146 buffers, and the worst endpoint other than the scan links went
# from -41.2 ps (beat_0[164], eight hold buffers, 82.3 ps of hold at FF)
# to -3.3 ps, with hold unchanged (runs/top_after_release.rst, Build e19).

# the worst setup path to an endpoint: its slack (ps) and the names of its
# driver pins, read before any other timing query frees the path
proc odn::worst_path {endpoint} {
  set end [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -endpoint_path_count 1] 0]
  if {$end eq ""} {
    return {}
  }
  set slack [expr {[$end slack] * 1e12}]
  set drivers {}
  foreach pin [[$end path] pins] {
    if {[$pin is_driver]} {
      lappend drivers [get_full_name $pin]
    }
  }
  return [list $slack $drivers]
}

proc odn::trim_hold_buffers {setup_margin hold_margin} {
  set removed 0
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max $setup_margin] {
    lappend ends [list [expr {[$end slack] * 1e12}] [get_full_name [[$end path] pin]]]
  }
  puts "eco: [llength $ends] endpoints under $setup_margin ps of setup slack"
  foreach item [lsort -real -index 0 $ends] {
    set endpoint [lindex $item 1]
    while 1 {
      set worst [odn::worst_path $endpoint]
      if {$worst eq ""} {
        break
      }
      lassign $worst slack drivers
      if {$slack >= $setup_margin} {
        break
      }
      set taken ""
      foreach name $drivers {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {![string match hold* [get_full_name $inst]]} {
          continue
        }
        set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
        # the buffer's early delay, which is what its removal takes from
        # the hold slack (its late delay is about twice as long)
        set delay 0
        foreach edge {rise fall} {
          set d [expr {[get_property $pin arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
          if {$d > $delay} {
            set delay $d
          }
        }
        if {[get_property $pin slack_min] - $delay > $hold_margin} {
          set taken [get_full_name $inst]
          break
        }
      }
      if {$taken eq ""} {
        break
      }
      remove_buffers $taken
      incr removed
    }
  }
  # After remove_buffers the worst slack read in the same session was
  # -1494.1 ps on e18's ECO database, which no path report showed and a
  # new session reading the written database did not repeat (-57.2 ps);
  # with the timing updated in full here, the same session reads -57.4 ps.
  sta::find_timing_cmd 1
  puts "eco: $removed hold buffers taken out"
  return $removed
}

# Pins that repair_design leaves over the slew limit on the routed top. It
# judges the nets that it changes on placement estimates, which read their
# long wires faster than the extraction does: on the first slew stage's
# routes of build e19, after repair_design, net17323 (a BUFx5 driving two
# fill registers 90 and 120 um away, 37 fF of wire) reached 371.8 ps at
# u_fill.g_repeat[0].a_word[104]/D, and a scan flop's QN (SDFHx1, which the
# repair may not size) drove a hold buffer and an SI pin at 357.3 ps. Here
# each net with an input pin over the limit gets one buffer, halfway
# between its driver and the centre of its loads, driving all of them; a
# buffer that drives an output port over the limit is given the stronger
# cell instead (scan_out[1] at 325.5 ps behind a BUFx2 and 115 um of wire).
# A probe on those routes took the five nets' pins under 280 ps on
# placement estimates (runs/top_after_release.rst, Build e19, continued).
proc odn::repair_wire_slew {limit buffer tag} {
  set count 0
  set resized 0
  # The nets are read from the timer's own list of slew violators (every
  # corner), and listed before any change, since a buffer moves some of a
  # net's pins to a new net. A line of the list that names no pin or port
  # stops the stage.
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name lim slew]} {
      error "eco: unread slew line: $line"
    }
    if {$slew <= $limit} {
      continue
    }
    set term [[ord::get_db_block] findBTerm $name]
    set net ""
    if {$term ne "NULL"} {
      set dbnet [$term getNet]
    } else {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        error "eco: the slew violator $name is neither a pin nor a port"
      }
      set net [get_nets -of_objects $object]
      set dbnet [sta::sta_to_db_net $net]
    }
    if {![dict exists $nets [$dbnet getName]] || [lindex [dict get $nets [$dbnet getName]] 1] eq ""} {
      dict set nets [$dbnet getName] [list $dbnet $net "$name at $slew ps"]
    }
  }
  dict for {name item} $nets {
    lassign $item dbnet net pin
    set driver [$dbnet getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[llength [$dbnet getBTerms]]} {
      set inst [$driver getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $buffer} {
        puts "eco: $pin over $limit ps: [$inst getName] from [[$inst getMaster] getName] to $buffer"
        replace_cell [get_cells [$inst getName]] $buffer
        incr resized
      }
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $loads]
    lassign [$driver getAvgXY] ok dx dy
    set x [ord::dbu_to_microns [expr {($dx + $sx / $n) / 2}]]
    set y [ord::dbu_to_microns [expr {($dy + $sy / $n) / 2}]]
    puts "eco: $pin over $limit ps: $n loads given a buffer at $x $y"
    insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
      -buffer_name wire_slew_${tag}_$count -net_name wire_slew_net_${tag}_$count
    incr count
  }
  puts "eco: $count nets over $limit ps given a buffer, $resized port drivers given $buffer"
}
