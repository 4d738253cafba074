source flow/setup.tcl

set said {}
proc noted_puts {args} {
  lappend ::said [lindex $args end]
  real_puts {*}$args
}

# Any error other than the spare check's own fails the case.
if {[catch {
  set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/place.odb"}]
  set record [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : "$build_dir/spares.txt"}]
  read_db $database
  set block [ord::get_db_block]
  set spares [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [spare_instances]]
  if {![llength $spares]} { error "no spare cell in $database" }

  # RESIZE
  set resized ""
  foreach inst $spares {
    if {[[$inst getMaster] getName] eq "NAND2x1_ASAP7_75t_$spare_vt"} { set resized $inst; break }
  }
  if {$resized eq ""} { error "no NAND2x1 spare in $database" }
  set old_master [[$resized getMaster] getName]
  # The spares are dont_touch, which bars a change of master.
  $resized setDoNotTouch 0
  if {![$resized swapMaster [spare_master NAND2x2]]} { error "NAND2x2 does not fit [$resized getName]" }
  $resized setDoNotTouch 1
  regexp {^(spare_g[0-9]+)_} [$resized getName] -> resized_group

  # MOVE
  # Three sites to the right, in another group than the resized cell.
  set moved ""
  foreach inst $spares {
    if {![string match ${resized_group}_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
      set moved $inst
      break
    }
  }
  if {$moved eq ""} { error "no second group of spares in $database" }
  set site [[lindex [$block getRows] 0] getSite]
  lassign [$moved getLocation] x y
  # The spares are held FIRM, which bars a move.
  set status [$moved getPlacementStatus]
  set touch [$moved isDoNotTouch]
  $moved setDoNotTouch 0
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 3 * [$site getWidth]}] $y
  $moved setPlacementStatus $status
  $moved setDoNotTouch $touch
  puts "case: [$resized getName] from $old_master to NAND2x2, [$moved getName] from $x $y to [lindex [$moved getLocation] 0] $y"

  # CHECK
  rename puts real_puts
  rename noted_puts puts
  set raised [catch {check_spares $record} message]
  rename puts noted_puts
  rename real_puts puts
} failure]} {
  puts "SPARE CHECK CASE FAIL: $failure"
  exit 1
}

set expected [list "[$resized getName]: master NAND2x2_ASAP7_75t_$spare_vt, recorded $old_master" \
                   "[$moved getName]: at * recorded $x $y *"]
set missing [lmap fault $expected {
  if {[llength [lsearch -all -glob $said "spare check: $fault"]]} continue
  set fault
}]
if {!$raised || ![string match "spare check: 2 faults in *" $message] || [llength $missing]} {
  puts "SPARE CHECK CASE FAIL: [expr {$raised ? $message : "the spare check passed"}][expr {[llength $missing] ? ", not listed: [join $missing {; }]" : ""}]"
  exit 1
}
puts "SPARE CHECK CASE PASS: $message"
exit 0
