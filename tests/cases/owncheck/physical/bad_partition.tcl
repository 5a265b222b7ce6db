# Partition with every LVT cell swapped to SLVT and 1,000 spare buffers added

read_db $::env(GOOD)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL" || [$inst isDoNotTouch]} continue
  if {[$inst swapMaster $master]} {
    incr swapped
  }
}

set buffer [$db findMaster BUFx4_ASAP7_75t_L]
for {set index 0} {$index < 1000} {incr index} {
  set inst [odb::dbInst_create $block $buffer spare_buffer_$index]
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
}

puts "bad_partition: $swapped cells swapped to SLVT, 1000 buffers added"
write_db $::env(BAD)
