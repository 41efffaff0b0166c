# SPARE CELLS
# Sourced by place.tcl after the first global placement, with the design open
# and ahead of the scan stitch. Clusters of spare cells are placed FIRM where
# the registers are, so that a change after masks can be made in metal alone:
# every register lies within the cover radius of a cluster, and so of a spare
# of each master. The plan and its derivation are in the design plan, section
# "Spare cells".

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set row_height [expr {round(0.27 * $dbu)}]
set spare_dir [file dirname [info script]]
source [file join $spare_dir row_sites.tcl]

# SETTINGS
# Centres are chosen to cover each register within 30 um, which leaves 10 um of
# the 40 um aim for the cluster's own width and for the moves of legalization,
# repair and the clock tree. No centre lies in the band of y 31.5 to 45.5 um,
# the fullest gcells of release 1.1's global route along the banks' lower edges.
set spare_radius_um 30.0
set spare_keep_out {31.5:45.5}
set spare_macro_margin_um 3.0

# A cluster in three lines of cells, one row each: the flip-flops in the row of
# the centre, the tie cell and the first gates in the row above, the others in
# the row below. Kind, master, count.
set spare_lines {
  {sdfh SDFHx1_ASAP7_75t_L 2}
  {tielo TIELOx1_ASAP7_75t_L 1 inv INVx1_ASAP7_75t_L 2 nand2 NAND2x1_ASAP7_75t_L 2
   nand3 NAND3x1_ASAP7_75t_L 1 nor2 NOR2x1_ASAP7_75t_L 1}
  {nor2 NOR2x1_ASAP7_75t_L 1 nor3 NOR3x1_ASAP7_75t_L 1 ao21 AO21x1_ASAP7_75t_L 1
   oa21 OA21x2_ASAP7_75t_L 1 bufx2 BUFx2_ASAP7_75t_L 1 bufx4 BUFx4_ASAP7_75t_L 1}
}
set spare_line_rows {0 1 -1}

# REGISTERS AND REGIONS
# Registers are the flip-flops, synchronizer stages and slice registers
# included; clock gates are not registers. Places are cell centres.
set reports $pnr_dir/reports
set stream [open $reports/spare_registers.csv w]
puts $stream "name,x_um,y_um"
set register_count 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set box [$inst getBBox]
  puts $stream [format "%s,%.3f,%.3f" [string map {\\ {} , _} [$inst getName]] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr register_count
}
close $stream

set stream [open $reports/spare_regions.csv w]
puts $stream "region,x0,y0,x1,y1"
foreach region [floorplan_regions] {
  lassign $region tag label box
  puts $stream [format "%s,%.3f,%.3f,%.3f,%.3f" $tag {*}[lmap v $box {expr {$v / double($dbu)}}]]
}
close $stream

# CENTRES
set keep_out_options {}
foreach band $spare_keep_out {
  lappend keep_out_options --keep-out $band
}
# Nor over a macro, its halo or the 2 um beside it, where rows are cut.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out_options --keep-out-box [format "%.3f:%.3f:%.3f:%.3f" \
      [expr {[$box xMin] / double($dbu) - $spare_macro_margin_um}] [expr {[$box yMin] / double($dbu) - $spare_macro_margin_um}] \
      [expr {[$box xMax] / double($dbu) + $spare_macro_margin_um}] [expr {[$box yMax] / double($dbu) + $spare_macro_margin_um}]]
  }
}
puts [exec python3 [file join $spare_dir spare_sites.py] --registers $reports/spare_registers.csv \
  --regions $reports/spare_regions.csv --radius $spare_radius_um {*}$keep_out_options \
  --out $pnr_dir/spare_clusters.csv]
set clusters {}
set stream [open $pnr_dir/spare_clusters.csv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] cluster region x y covered
  lappend clusters [list $cluster $region $x $y]
}
close $stream

# SITES
# Taps, slices and blockages take sites; cells that global placement put are
# moved round the spares by the legalizer.
load_row_sites 1
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y pieces} $rows {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

set site_width [[lindex [$block getRows] 0] getSpacing]

# The row and x nearest to (x, y) where a line of the given width fits: rows
# outwards from the wanted one, up to 6 away, and in each row the nearest x
# on the site grid within 150 sites (8.1 um) either way.
proc place_line {x y width} {
  set core_x [[$::block getCoreArea] xMin]
  set x [expr {$core_x + (($x - $core_x) / $::site_width) * $::site_width}]
  foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set row_y [expr {$y + $dy * $::row_height}]
    set found [free_x $row_y $x $width 0 [expr {150 * $::site_width}]]
    if {$found ne ""} {
      lassign $found line_x orient
      return [list $line_x $row_y $orient]
    }
  }
  error "no room for a line of spare cells near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
}

# CELLS AND CONNECTIONS
# Gates and tie cells are dont_touch, with their inputs on the cluster's tie
# net and their outputs left open. A spare flip-flop is a working scan flop:
# its clock is the ungated clk net, so the tree builder hangs it on the
# nearest leaf; SE is on scan_en and SI on its own QN until the stitch puts it
# on a chain; only D is tied. It is not dont_touch, since a dont_touch sink
# stops the tree builder.
set clock_net [$block findNet clk]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "no clk or scan_en net for the spare flip-flops"
}
set stream [open $pnr_dir/spares.csv w]
puts $stream "cluster,region,instance,master,x_um,y_um"
set by_master {}
set by_region {}
set worst_offset 0.0
foreach entry $clusters {
  lassign $entry cluster region x_um y_um
  set centre_x [expr {round($x_um * $dbu)}]
  set centre_y [row_at [expr {round($y_um * $dbu) - $row_height / 2}]]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  set cells {}
  set kind_count {}
  foreach line $spare_lines dy $spare_line_rows {
    set masters {}
    set names {}
    foreach {kind master_name count} $line {
      for {set i 0} {$i < $count} {incr i} {
        set number [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
        dict incr kind_count $kind
        lappend names spare_${cluster}_${kind}_$number
        lappend masters [$db findMaster $master_name]
      }
    }
    set widths [lmap master $masters {$master getWidth}]
    set width [expr {[::tcl::mathop::+ {*}$widths] + ([llength $widths] - 1) * $site_width}]
    lassign [place_line [expr {$centre_x - $width / 2}] [expr {$centre_y + $dy * $row_height}] $width] \
      x y orient
    foreach name $names master $masters {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set w [$master getWidth]
      dict lappend taken $y [list $x [expr {$x + $w}]]
      set offset [expr {(abs($x + $w / 2.0 - $centre_x) + abs($y - $centre_y)) / $dbu}]
      set worst_offset [expr {max($worst_offset, $offset)}]
      set x [expr {$x + $w + $site_width}]
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $tie_net
    } elseif {[string match SDFH* $master_name]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm D] connect $tie_net
      set qn [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $qn
      [$inst findITerm SI] connect $qn
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    if {![string match SDFH* $master_name]} {
      $inst setDoNotTouch 1
    }
    set box [$inst getBBox]
    puts $stream [format "%s,%s,%s,%s,%.3f,%.3f" $cluster $region [$inst getName] $master_name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    dict incr by_master $master_name
  }
  $tie_net setDoNotTouch 1
  dict incr by_region $region
}
close $stream

# REPORT
set spare_total [::tcl::mathop::+ {*}[dict values $by_master]]
puts [format "PLACE spare cells %d in %d clusters for %d registers, cover radius %.0f um, farthest cell %.2f um from its centre" \
  $spare_total [llength $clusters] $register_count $spare_radius_um $worst_offset]
dict for {region count} $by_region {
  puts "PLACE spare clusters in $region: $count"
}
dict for {master count} $by_master {
  puts "PLACE spare $master: $count"
}
