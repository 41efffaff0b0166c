source [file join [file dirname [info script]] setup.tcl]
open_stage 4_power

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set halo [expr {round(1.08 * $dbu)}]

source [file join [file dirname [info script]] row_sites.tcl]
load_row_sites

# FINDING REGISTERS
proc registers {pattern {exclude ""}} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[is_register $inst] && [regexp $pattern $name] && ($exclude eq "" || ![regexp $exclude $name])} {
      lappend found $inst
    }
  }
  return $found
}

# Numbers in a flattened name, as a sort key: u_track_table.score[3][8][9]
# gives 3 8 9 (the unit's own digits are dropped with the first level).
proc bit_key {inst} {
  set name [$inst getName]
  regsub {^[^./]*[./]} $name {} name
  set key {}
  foreach {match number} [regexp -all -inline {\[(\d+)\\?\]} $name] {
    lappend key [format %06d $number]
  }
  return [join $key .]
}

# The SRAM pin that a register reads or drives, through buffers and inverters.
proc sram_pin {net sram direction} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $sram} {
        if {($direction eq "in") == [$iterm isInputSignal]} {
          return $iterm
        }
        continue
      }
      set master [$inst getMaster]
      if {[llength [$inst getITerms]] <= 4 && ![$master isSequential]} {
        if {$direction eq "out" && [$iterm isOutputSignal]} {
          set next [[$inst findITerm A] getNet]
        } elseif {$direction eq "in" && [$iterm isInputSignal]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL"} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# BANK SLICES
# Two registers a row beside the SRAM's pin edge, in the order of the pins'
# heights, so every wire between a pin and its register is short and
# horizontal. The read data sits beside rd_out, the write data beside wd_in.
proc bank_slice {group flops sram pin_pattern direction} {
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MY"} {
    set edge [expr {[$box xMax] + $::halo}]
    set dir 1
  } else {
    set edge [expr {[$box xMin] - $::halo}]
    set dir -1
  }
  set ordered {}
  foreach flop $flops {
    set pin_net [[$flop findITerm [expr {$direction eq "out" ? "D" : "QN"}]] getNet]
    set pin [sram_pin $pin_net $sram $direction]
    if {$pin eq ""} {
      regexp {(\d+)\D*$} [$flop getName] -> bit
      set pin [$sram findITerm [format $pin_pattern $bit]]
    }
    set pin_box [$pin getBBox]
    lappend ordered [list $flop [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set last_row -1
  set farthest 0
  foreach {first second} $ordered {
    set pin_y [lindex $first 1]
    if {$second ne ""} {
      set pin_y [expr {($pin_y + [lindex $second 1]) / 2}]
    }
    set y [row_at [expr {$pin_y - $::row_height / 2}]]
    if {$y <= $last_row} {
      set y [expr {$last_row + $::row_height}]
    }
    set last_row $y
    set farthest [expr {max($farthest, abs($y + $::row_height / 2 - $pin_y))}]
    set x [expr {$dir > 0 ? $edge : $edge - [[[lindex $first 0] getMaster] getWidth]}]
    set x [place_fixed $group [lindex $first 0] $x $y $dir]
    if {$second ne ""} {
      if {$dir < 0} {
        set x [expr {$x - [[[lindex $second 0] getMaster] getWidth]}]
      }
      place_fixed $group [lindex $second 0] $x $y $dir
    }
  }
  return [expr {$farthest / double($::dbu)}]
}

# Registers in bit order, per_line to a line and a line every other row, from
# (x, y) along dir and downwards (up when rows is positive).
proc register_array {group flops x y dir per_line rows} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list $flop [bit_key $flop]]
  }
  set count 0
  set line_x $x
  foreach item [lsort -dictionary -index 1 $keyed] {
    set flop [lindex $item 0]
    if {$count > 0 && $count % $per_line == 0} {
      set y [expr {$y + $rows * $::row_height}]
      set line_x $x
    }
    if {$dir < 0} {
      set line_x [expr {$line_x - [[$flop getMaster] getWidth]}]
    }
    set line_x [place_fixed $group $flop $line_x $y $dir]
    incr count
  }
}

# A register's own name, as the last level of its flattened name, with an
# optional _reg and its bit (u_bank_3.read_data[17]$_DFF_P_).
proc own_name {name {prefix ^}} {
  return "${prefix}(.*\[./\])?${name}(_reg)?(\\\\?\\\[|\$)"
}

set counts {}
for {set bank 0} {$bank < 8} {incr bank} {
  set sram [bank_macro $bank]
  regsub -all {[][\\.(){}*+?^$|]} [bank_prefix $sram] {\\&} prefix
  set prefix "^$prefix"

  set read [registers [own_name read_data $prefix]]
  set read_offset [bank_slice read_data $read $sram {rd_out[%d]} out]
  set write [registers [own_name write_data $prefix]]
  set write_offset [bank_slice write_data $write $sram {wd_in[%d]} in]

  # Column slice in the south band, from the middle of the channel's mouth
  # towards the bank, so the slice bits drop straight down the channel.
  set column [registers [own_name window_column $prefix]]
  set box [$sram getBBox]
  set top_line [row_at [expr {[$box yMin] - $halo - 2 * $row_height}]]
  set partner [[bank_macro [expr {$bank ^ 1}]] getBBox]
  if {[$sram getOrient] eq "MY"} {
    set mouth [expr {([$box xMax] + [$partner xMin]) / 2}]
    register_array window_column $column $mouth $top_line -1 16 -2
  } else {
    set mouth [expr {([$partner xMax] + [$box xMin]) / 2}]
    register_array window_column $column $mouth $top_line 1 16 -2
  }
  dict set counts "bank $bank" [list [llength $read] [llength $write] [llength $column] \
    [expr {max($read_offset, $write_offset)}]]
}

# HUB SLICES
# The window stands west of the template SRAM, the scores east of it, facing
# its pins.
set template [template_macro]
set box [$template getBBox]
set middle [expr {([$box yMin] + [$box yMax]) / 2}]

set window [registers [own_name window] {bank|window_column}]
set lines [expr {int(ceil([llength $window] / 24.0))}]
register_array window $window [expr {[$box xMin] - $halo - round(4.0 * $dbu)}] \
  [row_at [expr {$middle - $lines * $row_height}]] -1 24 2

set score [registers [own_name score]]
set lines [expr {int(ceil([llength $score] / 20.0))}]
register_array score $score [expr {[$box xMax] + $halo + round(4.0 * $dbu)}] \
  [row_at [expr {$middle - $lines * $row_height}]] 1 20 2

# REPORT
dict for {bank numbers} $counts {
  puts [format "SLICES %s read %d write %d column %d, pin to register at most %.2f um in y" \
    $bank {*}$numbers]
}
puts [format "SLICES window %d score %d, total %d fixed" [llength $window] [llength $score] [llength $sites]]
foreach {name group} {read read_data write write_data window window score score} {
  if {[llength [lsearch -all -glob $sites "$group,*"]] == 0} {
    puts "SLICES warning: no $group registers found"
  }
}

set file [open $pnr_dir/slices.csv w]
puts $file "group,instance,x_um,y_um,orient"
puts $file [join $sites \n]
close $file

write_stage 5_slices
