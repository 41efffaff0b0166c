source [file join [file dirname [info script]] setup.tcl]
open_stage 3_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS
# The kit's taps are 25 um apart. The rows were cut with the macro halo in the
# floorplan, and every row piece that is left must hold a tap.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 1.08

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set bare_rows 0
set farthest 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![dict exists $taps_by_row $y]} {
    incr bare_rows
    continue
  }
  set xs [lsort -integer [dict get $taps_by_row $y]]
  set last [$box xMin]
  foreach x [concat $xs [$box xMax]] {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      set farthest [expr {max($farthest, ($x - $last) / 2.0 / $dbu)}]
      set last $x
    }
  }
}
puts [format "POWER rows %d, rows without a tap %d, farthest site from a tap in its row %.2f um" \
  [llength [$block getRows]] $bare_rows $farthest]
if {$bare_rows > 0 || $farthest > 30.0} {
  error "taps: $bare_rows rows without one, a site $farthest um from the nearest"
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays between M6 and M7 and between M8 and M9 break the
# spacing rules of the kit's deck, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the whole macro. The core's M5
# straps run over them and drop vias onto every bar.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M8 and M9 have no resistance in the technology LEF, which stops drop
# analysis: take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $pnr_dir/reports/power_grid_$net.rpt
}
check_supplies POWER

write_stage 4_power
