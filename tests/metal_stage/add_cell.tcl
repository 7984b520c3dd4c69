# A bad start for the metal-only stage: one fill cell gives way to a buffer

set block [ord::get_db_block]
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set fill ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_fill_8"} {
    set fill $inst
    break
  }
}
if {$fill eq ""} {
  error "no sg13g2_fill_8 in $::env(BAD_INPUT)"
}
lassign [$fill getLocation] x y
set orient [$fill getOrient]
puts "Replacing [$fill getName] at ($x, $y) by a buffer"
odb::dbInst_destroy $fill
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] added_buffer]
$buffer setOrient $orient
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
global_connect
write_db $::env(BAD_OUTPUT)
