set block [ord::get_db_block]
set core [$block getCoreArea]

# a thousand flops more, 350 um2 or 3.7 points of the core
set flop [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_R]
for {set index 0} {$index < 1000} {incr index} {
  set inst [odb::dbInst_create $block $flop extra_flop_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

# and one left unplaced
odb::dbInst_create $block $flop unplaced_flop
