source [file join [file dirname [info script]] setup.tcl]
open_stage 2_scan_swap

set block [ord::get_db_block]

# PINS OF RELEASE 1.2
# Ten instances of the macro stand in the chip, so every signal pin keeps the
# shape and place of release 1.2. The pin placer put them there for release
# 1.1 (events and warps on the north edge and reports on the south edge over
# the hub, the rest on the west edge, on M4 and M5); run on the patched netlist
# it moved all but the scan inputs.
source [file join [file dirname [info script]] pins_release_12.tcl]

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {FIXED PLACED FIRM}} {
      error "signal pin [$bterm getName] has no place from release 1.2"
    }
    incr placed
  }
}
puts "PINS $placed signal pins at the places of release 1.2"

write_stage 3_pins
