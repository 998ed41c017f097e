set block [ord::get_db_block]
set tile [[$block findInst {g_tile\[0\].u_tile}] getBBox]

# the monitor sits a third of the way along the tile and midway up
set x [expr {[$tile xMin] + [$tile getDX] / 3}]
set y [expr {[$tile yMin] + [$tile getDY] / 2}]

# a buffer placed over it
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation $x $y
    break
  }
}

# a VDD strap on M5 across the tile
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M5] \
  $x [$tile yMin] [expr {$x + [ord::microns_to_dbu 0.12]}] [$tile yMax] STRIPE
