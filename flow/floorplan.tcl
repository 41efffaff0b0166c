source [file join [file dirname [info script]] setup.tcl]

# LIBRARIES AND NETLIST
read_physical_libraries
read_libraries
read_verilog $netlist
link_design lupus_eft

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA AFTER SCAN REPLACEMENT
# Every DFFHQNx1..x3 but the synchronizer stages becomes SDFHx1..x3, so the
# twin's area is counted here. The synchronizers keep their own cells.
source [file join [file dirname [info script]] scan_cells.tcl]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    incr scan_count
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# DIE AND CORE
# The outline is that of releases 1.1 and 1.2, fixed since ten instances of the macro stand
# in the chip: a die of 535.68 x 133.92 um (4:1) with a core margin of 2.16 um on all sides,
# so 480 rows. Release 1.1 sized it from the netlist's area at 53% starting utilization;
# the utilization is now a result, which the floorplan check holds near 53%.
set row_height 0.27
set site_width 0.054
set margin 2.16
set die_width 535.68
set die_height 133.92
set core_height [expr {$die_height - 2 * $margin}]
set core_rows [expr {int(round($core_height / $row_height))}]
if {abs($core_rows * $row_height - $core_height) > 1e-6 || $core_rows != 480} {
  error "the fixed outline gives $core_rows rows, not the 480 of release 1.2"
}
set core_width [expr {$die_width - 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]

# BANDS AND BANK ROW
# The rows left over by the 84 um bank row are split 14 to 26 between the
# north and south bands.
set bank_width 33.25
set bank_height 84.0
set spare_rows [expr {$core_rows - int(ceil($bank_height / $row_height))}]
set south_rows [expr {int(round($spare_rows * 26.0 / 40.0))}]
set south_band [expr {$south_rows * $row_height}]

# The SRAMs' M4 pins lie on the M4 track grid (0.012 + n 0.048 um) only if
# the macro's bottom edge is a multiple of 0.048 um from the core's, which
# with the rows of 0.27 um leaves a macro grid of 2.16 um (eight rows).
set macro_y_grid 2.16
proc macro_y {y rounding} {
  set steps [expr {($y - $::core_y0) / $::macro_y_grid}]
  set steps [expr {$rounding eq "up" ? ceil($steps - 1e-6) : round($steps)}]
  return [expr {$::core_y0 + $steps * $::macro_y_grid}]
}
set bank_y [macro_y [expr {$core_y0 + $south_band}] up]
set south_band [expr {$bank_y - $core_y0}]
set north_band [expr {$core_y1 - $bank_y - $bank_height}]

# Macro x positions go up to the next site so that rows keep whole sites.
proc site_up {x} {
  set sites [expr {int(ceil(($x - $::core_x0) / $::site_width - 1e-6))}]
  return [expr {$::core_x0 + $sites * $::site_width}]
}
proc site_down {x} {
  set sites [expr {int(floor(($x - $::core_x0) / $::site_width + 1e-6))}]
  return [expr {$::core_x0 + $sites * $::site_width}]
}

# Pairs face their pin edges into a 24 um channel. The two pairs on a side
# meet at their pin-less edges, and bank 7 stands at the east core edge.
# At 20 um the channels' logic spilled into the south band under the banks,
# and its wires climbed back over the banks' pin edges, the fullest gcells of
# the global route. The west strip holds only the pins' first cells, so the
# four extra microns of each channel come from it and from the hub.
# The SRAMs' width is no whole number of sites, so two banks that meet keep
# at least 0.08 um apart: wide M4 needs 0.072 um, and the 14 nm left by
# rounding to the site broke the spacing between their obstructions.
set macro_gap 0.08
set channel 24.0
set west_strip 8.1
set bank_x(0) [site_up [expr {$core_x0 + $west_strip}]]
set bank_x(1) [site_up [expr {$bank_x(0) + $bank_width + $channel}]]
set bank_x(2) [site_up [expr {$bank_x(1) + $bank_width + $macro_gap}]]
set bank_x(3) [site_up [expr {$bank_x(2) + $bank_width + $channel}]]
set bank_x(7) [site_down [expr {$core_x1 - $bank_width}]]
set bank_x(6) [site_down [expr {$bank_x(7) - $channel - $bank_width}]]
set bank_x(5) [site_down [expr {$bank_x(6) - $bank_width - $macro_gap}]]
set bank_x(4) [site_down [expr {$bank_x(5) - $channel - $bank_width}]]
set hub_x0 [expr {$bank_x(3) + $bank_width}]
set hub_x1 $bank_x(4)

# MACROS
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [bank_macro $bank]
  set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $bank_x($bank) $bank_y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# The template SRAM stands in the middle of the hub with its pins facing east,
# towards the track table.
set template [template_macro]
set template_width 33.25
set template_height 46.8
set template_x [site_down [expr {($hub_x0 + $hub_x1 - $template_width) / 2.0}]]
set template_y [macro_y [expr {$bank_y + ($bank_height - $template_height) / 2.0}] nearest]
place_macro -macro_name [$template getName] -location [list $template_x $template_y] \
  -orientation MY -exact
$template setPlacementStatus FIRM

# HALOS
# Rows are cut back by the halo, so no cell stands within 1 um of a macro and
# the router has room to reach the M4 pins at the channel edge.
set halo_x 1.08
set halo_y 1.08
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set dx [expr {round($halo_x * $dbu)}]
    set dy [expr {round($halo_y * $dbu)}]
    odb::dbBox_create $inst $dx $dy $dx $dy
  }
}
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo_x -halo_width_y $halo_y

# BLOCKAGES
# Gaps under 14 um between macros or at the core edge get no taps: keep them empty.
proc block_gap {x0 y0 x1 y1} {
  if {$x1 - $x0 <= 0.0 || $y1 - $y0 <= 0.0} {
    return
  }
  set dbu $::dbu
  odb::dbBlockage_create $::block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set bank_top [expr {$bank_y + $bank_height}]
block_gap [expr {$bank_x(1) + $bank_width}] $bank_y $bank_x(2) $bank_top
block_gap [expr {$bank_x(5) + $bank_width}] $bank_y $bank_x(6) $bank_top
block_gap [expr {$bank_x(7) + $bank_width}] $bank_y $core_x1 $bank_top

# SUMMARY
set core_area [expr {$core_width * $core_height}]
puts [format "FLOORPLAN flops %d, of them to scan %d" $flop_count $scan_count]
puts [format "FLOORPLAN cell area after scan replacement %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  $die_width $die_height $core_width $core_height $core_area]
puts [format "FLOORPLAN utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "FLOORPLAN north band %.2f um, bank row %.2f um, south band %.2f um" \
  $north_band $bank_height $south_band]
foreach {left right} {0 1 2 3 4 5 6 7} {
  puts [format "FLOORPLAN channel %d-%d x %.3f to %.3f, width %.3f um" $left $right \
    [expr {$bank_x($left) + $bank_width}] $bank_x($right) [expr {$bank_x($right) - $bank_x($left) - $bank_width}]]
}
puts [format "FLOORPLAN hub x %.3f to %.3f, width %.3f um; west strip %.3f um" \
  $hub_x0 $hub_x1 [expr {$hub_x1 - $hub_x0}] [expr {$bank_x(0) - $core_x0}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "FLOORPLAN macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

write_stage 1_floorplan
