source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
open_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the netlist"
}

# SEQUENTIAL CELLS AS SYNTHESIZED
set sequential {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    dict incr sequential [$master getName]
  }
}
dict for {name count} $sequential {
  puts [format "SCAN synthesized %-28s %6d" $name $count]
}

# SWAP
# The twin is a new instance of the same name. SI is tied back to the flop's
# own QN until the chains are stitched after global placement: that keeps
# every SI net short, and its load is the one that stitching gives it.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set twin [scan_twin $inst]
  if {$twin eq "" && ![string match ICG* [$master getName]]} {
    lappend kept "[$inst getName] [$master getName]"
  }
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set qn [dict get $nets QN]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_flop findITerm QN] connect $qn
  }
  [$scan_flop findITerm SI] connect $qn
  incr swapped
}

puts "SCAN swapped $swapped flops to SDFH"
foreach entry $kept {
  puts "SCAN kept off the chains: $entry"
}

write_stage 2_scan_swap
