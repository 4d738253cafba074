# Every instance with its master, place, orientation and placement status,
# fill included, one a line and sorted, with the md5 of that text. A change
# in metal alone must leave it as it is.
proc layout_digest {file} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  set text [join [lsort $lines] \n]
  set channel [open $file.text w]
  puts $channel $text
  close $channel
  set sum [lindex [exec md5sum $file.text] 0]
  set channel [open $file w]
  puts $channel "md5 $sum"
  puts $channel "instances [llength $lines]"
  puts $channel $text
  close $channel
  file delete $file.text
  return $sum
}

proc read_digest {file} {
  set channel [open $file]
  gets $channel line
  close $channel
  if {[lindex $line 0] ne "md5"} { error "no digest in $file" }
  return [lindex $line 1]
}

# Instance lines that one digest holds and the other lacks.
proc digest_differences {first second} {
  set lines {}
  foreach file [list $first $second] {
    set channel [open $file]
    lappend lines [lrange [split [read -nonewline $channel] \n] 2 end]
    close $channel
  }
  lassign $lines old new
  set seen {}
  foreach line $new { dict set seen $line 1 }
  set differing {}
  foreach line $old {
    if {[dict exists $seen $line]} { dict unset seen $line } else { lappend differing "was: $line" }
  }
  foreach line [dict keys $seen] { lappend differing "now: $line" }
  return $differing
}

if {[info exists ::env(DIGEST_DB)]} {
  read_db $::env(DIGEST_DB)
  set sum [layout_digest $::env(DIGEST_FILE)]
  puts "base digest: $sum of [llength [[ord::get_db_block] getInsts]] instances in $::env(DIGEST_DB)"
}
