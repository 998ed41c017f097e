add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and the spine's straps, cut back by the tiles' obstructions. Each
# M5 strap takes a stack of V2 to V4 at every rail of its net, which closes
# M3 under it and breaks M4 at each rail, so the spine's straps stand at
# 10.8 um, twice the tile's pitch.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 straps carry the M8 mesh down to M6. Vias straight from M8 to M5 put
# a V6 landing on M6 at every M8 crossing, every 2 um along each M5 strap,
# and the spine's buses, which cross the banks on M6 alone, overflowed there.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.0

# M8 straps close enough that every band of rows, the operand strips of 2.16
# um included, lies under both nets, and they take the tiles' M7 supply pins
add_pdn_stripe -grid top -layer M8 -width 0.6 -spacing 0.4 -pitch 2.0 -offset 0.2 -starts_with POWER

# M9 straps, VDD and VSS 4 um apart, so that every bump of the 40 um array,
# VDD or VSS, has two straps of each net under its pad
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bump_pitch 40.0
set bump_x [expr {($die_width - $bump_pitch * floor($die_width / $bump_pitch)) / 2 + $bump_pitch / 2}]
set bump_y [expr {($die_height - $bump_pitch * floor($die_height / $bump_pitch)) / 2 + $bump_pitch / 2}]
set mesh_width 1.6
set mesh_pitch 8.0
set mesh_x [expr {fmod($bump_x - 2.0, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_x -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default cuts break V6 spacing and the M8 to M9 cut rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M7 supply pins take the M8 straps that cross them
define_pdn_grid -name tiles -macro -cells odn_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch {0.078 0.078}

# banks: their M4 supply rails take the M5 straps that cross them
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

# sign-off's feed points: under each bump's pad, three points on each of the
# two straps of its own net; VDD bumps where column and row add up to an even
# number, so the nets alternate in both directions
set sources [dict create VDD {} VSS {}]
for {set column 0} {$bump_x + $column * $bump_pitch < $die_width} {incr column} {
  for {set row 0} {$bump_y + $row * $bump_pitch < $die_height} {incr row} {
    set x [expr {$bump_x + $column * $bump_pitch}]
    set y [expr {$bump_y + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      set net VDD
      set straps [list [expr {$x - 2.0}] [expr {$x + 6.0}]]
    } else {
      set net VSS
      set straps [list [expr {$x + 2.0}] [expr {$x - 6.0}]]
    }
    foreach strap $straps {
      foreach offset {-6.0 0.0 6.0} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
  }
}
set out [open $::env(RESULTS_DIR)/power_sources.toml w]
dict for {net points} $sources {
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
