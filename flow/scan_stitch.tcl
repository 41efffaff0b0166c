# Sourced by place.tcl after the first global placement, with the design open.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# CLOCK OF EACH SCAN FLOP
# Walk up from CLK through clock gates, buffers and inverters to a port.
set clock_of_net {}
proc clock_root {net} {
  set seen {}
  while {$net ne "NULL"} {
    if {[dict exists $::clock_of_net $net]} {
      return [dict get $::clock_of_net $net]
    }
    lappend seen $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set root none
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      set root none
      break
    }
    set net [$input getNet]
  }
  if {![info exists root]} {
    set root none
  }
  foreach visited $seen {
    dict set ::clock_of_net $visited $root
  }
  return $root
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [$box xMin] [$box yMin]]
  }
}
dict for {root flops} $domains {
  puts "SCAN clock $root: [llength $flops] scan flops"
}
foreach root [dict keys $domains] {
  if {$root ni {clk ring_clk}} {
    error "scan flops on an unknown clock root $root"
  }
}

# ORDER BY LOCATION
# A chain runs east along the upper half of its band and back west along the
# lower half, so both its ends lie at the west edge where the scan ports are.
# Each half goes in columns of 5 um, up and down in turn.
proc serpentine {flops reverse} {
  set column [expr {round(5.0 * $::dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set bucket [expr {$x / $column}]
    set along [expr {$bucket % 2 == 0 ? $y : -$y}]
    lappend keyed [list $inst $bucket $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  if {$reverse} {
    set keyed [lreverse $keyed]
  }
  set ordered {}
  foreach item $keyed {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc loop_order {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lrange $flops 0 [expr {$half - 1}]]
  set upper [lrange $flops $half end]
  return [concat [serpentine $upper 0] [serpentine $lower 1]]
}

# A chain must not end on a flop that feeds a synchronizer, whose first
# stage would then take the scan output's path.
proc feeds_synchronizer {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]] && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# BANDS
# The eight clk chains take equal bands by height, matched to the scan_in
# pins from bottom to top.
set clk_flops [lsort -integer -index 2 [dict get $domains clk]]
set chain_count 8
set total [llength $clk_flops]
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bpin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend pins [list $chain [[$bpin getBBox] yMin]]
}
set chains {}
set start 0
set band 0
foreach pin [lsort -integer -index 1 $pins] {
  set chain [lindex $pin 0]
  set end [expr {($band + 1) * $total / $chain_count}]
  dict set chains $chain [loop_order [lrange $clk_flops $start [expr {$end - 1}]]]
  set start $end
  incr band
}
dict set chains 8 [loop_order [dict get $domains ring_clk]]

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set file [open $pnr_dir/scan_chains.csv w]
puts $file "chain,position,clock,instance"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  if {[feeds_synchronizer [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  set clock [expr {$chain == 8 ? "ring_clk" : "clk"}]

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous
  }
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $file "$chain,$position,$clock,[string map {\\ {}} [$inst getName]]"
    incr position
  }
  dict set lengths $chain $position

  # Whatever held the scan output before stitching goes; a buffer beside the
  # last flop drives the port.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          set inputs {}
          foreach other [$driver getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
              lappend inputs [$other getNet]
            }
          }
          odb::dbInst_destroy $driver
          foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
              set tie [[lindex [$input getITerms] 0] getInst]
              if {[llength [$tie getITerms]] <= 3} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input
              }
            }
          }
        }
      }
    }
  }

  # A constant may have held several scan outputs on one net.
  if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 1 || [llength [$out_net getITerms]] > 0} {
    if {$out_net ne "NULL"} {
      $out_term disconnect
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_term connect $out_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last_box [[lindex $order end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
}
close $file

global_connect
dict for {chain length} $lengths {
  puts "SCAN chain $chain: $length flops"
}
