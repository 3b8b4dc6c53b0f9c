# Net names apart from instance names

# Rename every net that has an instance's name
# Repair names a repeater after its net, so a net and a cell can share a
# name, and a SPEF node of that net (input298_repeat1938:10) then reads as
# a pin of the cell: the net loses its parasitics in every later reader.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} { continue }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
utl::info FLW 1500 "Net names: $renamed nets renamed apart from instances."
