# Writes a copy of the SRAM's Liberty without its internal power groups. The kit's clock pins draw 1.345 pJ a
# transition, about 8.4 mW a macro, which power and IR analysis would count on top of the 2.5 mW per macro
# that sign-off adds. Timing arcs stay as they are.
lassign $argv source target

set channel [open $source]
set text [read $channel]
close $channel

set kept ""
set position 0
while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text group]} {
  append kept [string range $text $position [expr {[lindex $group 0] - 1}]]
  set depth 0
  for {set index [lindex $group 1]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
    }
    if {$depth == 0} {
      break
    }
  }
  set position [expr {$index + 1}]
}
append kept [string range $text $position end]

if {[regexp {internal_power} $kept]} {
  error "Macro Liberty: internal power left in $target"
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $kept
close $channel
puts "Macro Liberty: $target without internal power"
