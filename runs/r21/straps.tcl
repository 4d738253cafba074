# Scratch script of run record R21: lists the supply straps on M5 to M7 round
# the north mouth of the central channel in the database DB. Run in the
# router's Tcl shell.
read_db $::env(DB)
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach sw [[$block findNet $net] getSWires] {
    foreach w [$sw getWires] {
      if {[$w isVia]} continue
      set l [[$w getTechLayer] getName]
      if {$l ni {M5 M6 M7}} continue
      set x0 [expr {[$w xMin]/1000.0}]; set x1 [expr {[$w xMax]/1000.0}]
      set y0 [expr {[$w yMin]/1000.0}]; set y1 [expr {[$w yMax]/1000.0}]
      if {$x1 < 178 || $x0 > 200 || $y1 < 165 || $y0 > 195} continue
      puts "$net $l $x0 $y0 $x1 $y1"
    }
  }
}
