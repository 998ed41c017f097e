set block [ord::get_db_block]
set tech [ord::get_db_tech]
set box [[odn::block_instance odn_monitor] getBBox]
set x [expr {[$box xMin] + [ord::microns_to_dbu 4.0]}]
set y [expr {[$box yMin] + [ord::microns_to_dbu 4.05]}]

# a buffer moved into the keep-out
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation $x $y
    break
  }
}

# a signal wire on M3 across the keep-out
set net [odb::dbNet_create $block stray_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {[$box yMin] - [ord::microns_to_dbu 1.0]}]
$encoder addPoint $x [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]
$encoder end

# a VSS via from M6 to M7 inside it
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
    set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $strap $via $x $y STRIPE
    break
  }
}
