# Reads the hand-off LEF and Liberty of every level at one corner, as the
# layout tool of the receiving team would, and matches each abstract's
# signal pins against its timing view's ports.
package require struct::set
source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set levels $::env(LEVELS)
set misses 0

# The capture runs its body in a scope of its own and returns errors as
# text, so the command comes in whole.
proc reading {item file command} {
  set text ""
  set failed [catch { with_output_to_variable text [list uplevel #0 $command] } message]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
  if {$failed} { lappend faults $message }
  verdict $item $file $faults
}

proc verdict {item file faults} {
  if {![llength $faults]} {
    puts "views-check: ok $item $file"
    return
  }
  incr ::misses
  puts "views-check: MISS $item $file"
  foreach fault $faults { puts "views-check:   $fault" }
}

# KIT
set blocks {}
read_physical
foreach file [library_files $corner] { read_liberty $file }

# VIEWS
foreach level $levels {
  set lef $views_dir/$level.lef
  set liberty $views_dir/${level}_$corner.lib
  reading lef $lef [list read_lef $lef]
  reading liberty $liberty [list read_liberty $liberty]
}

# PINS
# Supply pins are in the abstract only.
foreach level $levels {
  set faults {}
  set cell [regsub {16$} $level ""]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    lappend faults "no macro $level"
  } elseif {[$master getType] ne "BLOCK"} {
    lappend faults "$level is of class [$master getType], not BLOCK"
  }
  set library [sta::find_liberty ${level}_$corner]
  if {$library eq "NULL" || [$library find_liberty_cell $cell] eq "NULL"} {
    lappend faults "no cell $cell in library ${level}_$corner"
  }
  if {![llength $faults]} {
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
    }
    set lib_pins {}
    foreach pin [get_lib_pins ${level}_$corner/$cell/*] {
      if {![$pin is_bus]} { lappend lib_pins [get_name $pin] }
    }
    foreach name [lsort [struct::set difference $lef_pins $lib_pins]] { lappend faults "$name in the LEF only" }
    foreach name [lsort [struct::set difference $lib_pins $lef_pins]] { lappend faults "$name in the Liberty only" }
    set size [format "%.3f x %.3f um" {*}[lmap side [list [$master getWidth] [$master getHeight]] {
      expr {double($side) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
    }]]
    puts "views-check: figure $level pins [llength $lef_pins] size $size"
  }
  verdict pins "$level.lef ${level}_$corner.lib" [lrange $faults 0 19]
}

puts "views-check: done misses $misses"
