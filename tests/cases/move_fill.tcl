# A base whose first fill cell lies one site to the east, for the digest
# stop of the metal-only ECO.
read_db $::env(MOVE_FROM)
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  puts "moved [$inst getName] from $x $y"
  break
}
write_db $::env(MOVE_TO)
