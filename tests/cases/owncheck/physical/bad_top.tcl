# Top with u_pc1 moved 10 um east, which widens the channel to u_pc0

read_db $::env(GOOD)
set block [ord::get_db_block]
set inst [$block findInst u_pc1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
puts "bad_top: u_pc1 at [expr {($x + 10000) / 1000.0}] um"
write_db $::env(BAD)
