# PATHS
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [env_or PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set pnr_dir [env_or PNR_DIR build/pnr]
set netlist [env_or PNR_NETLIST build/synth/lupus_eft.v]
set func_sdc [env_or PNR_SDC constraints/func.sdc]
file mkdir $pnr_dir $pnr_dir/reports

# PHYSICAL LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/fakeram7_256x256.lef \
  $platform_dir/lef/fakeram7_64x256.lef]

# TIMING LIBRARIES (SS, 0.63 V, 100 C)
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# RVT gives the port drivers of the constraints and the clock gates' ICG only.
lappend liberty_files \
  $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $platform_dir/lib/NLDM/fakeram7_256x256.lib \
  $platform_dir/lib/NLDM/fakeram7_64x256.lib

proc read_libraries {} {
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

proc write_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}

# Stage scripts other than the floorplan start from the previous database.
proc open_stage {name} {
  read_libraries
  read_db $::pnr_dir/$name.odb
}

# MACROS
# Bank N is the fakeram7_256x256 whose name carries u_bank_N (or bank[N]),
# the template SRAM is the one fakeram7_64x256.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc bank_macro {index} {
  foreach inst [macros_of fakeram7_256x256] {
    set name [$inst getName]
    if {[regexp {bank_?(\d+)} $name -> number] || [regexp {\[(\d+)\\?\]} $name -> number]} {
      if {$number == $index} {
        return $inst
      }
    }
  }
  error "no SRAM for bank $index"
}

proc template_macro {} {
  set found [macros_of fakeram7_64x256]
  if {[llength $found] != 1} {
    error "expected one template SRAM, found [llength $found]"
  }
  return [lindex $found 0]
}

# Hierarchy prefix of a bank's registers: the SRAM's name up to its wrapper.
proc bank_prefix {sram} {
  if {![regexp {^(.*[./])u_sram[./]} [$sram getName] -> prefix]} {
    regexp {^([^./]*[./])} [$sram getName] -> prefix
  }
  return $prefix
}

# REGISTERS
# Flip-flops and latches. The clock gates (ICG) are sequential cells too, but
# they are not registers.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# FILL
# Widest first, so wide decaps take most of each gap and the fill count stays
# low. Each gap takes the cells of its neighbours' threshold voltage, so all
# three flavours are offered.
proc fill_cells {} {
  set cells {}
  foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${size}_ASAP7_75t_$vt
    }
  }
  return $cells
}

# VIA RESISTANCE
# The extraction rules carry no cut resistance, so each cut layer takes the
# platform's via figure for placement estimates (in ohms here). V9 has none
# there and takes V8's. Without them, routed hold at the SRAM inputs read up
# to 14 ps better than sign-off's.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Violations in a report of the router's check.
proc count_markers {report} {
  set stream [open $report]
  set count [regexp -all {violation type} [read $stream]]
  close $stream
  return $count
}

# Every supply pin on a net: new cells join by global_connect.
proc check_supplies {stage} {
  global_connect
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  puts "$stage supply pins without a net: $floating"
  if {$floating > 0} {
    error "$floating supply pins are unconnected"
  }
}

# FLOORPLAN REGIONS
# The regions of the floorplan, found from the macros' places: the channel of
# each bank pair, the hub between banks 3 and 4, the bands above and below the
# bank row and the west strip. One entry a region: a short tag, a label and
# its box in database units.
proc floorplan_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set regions {}
  foreach {left right} {0 1 2 3 4 5 6 7} {
    set west [[bank_macro $left] getBBox]
    set east [[bank_macro $right] getBBox]
    lappend regions [list ch$left$right "channel $left-$right" \
      [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]]
  }
  set bank0 [[bank_macro 0] getBBox]
  set bank3 [[bank_macro 3] getBBox]
  set bank4 [[bank_macro 4] getBBox]
  lappend regions [list hub hub [list [$bank3 xMax] [$bank3 yMin] [$bank4 xMin] [$bank3 yMax]]]
  lappend regions [list north "north band" [list [$core xMin] [$bank0 yMax] [$core xMax] [$core yMax]]]
  lappend regions [list south "south band" [list [$core xMin] [$core yMin] [$core xMax] [$bank0 yMin]]]
  lappend regions [list west "west strip" [list [$core xMin] [$bank0 yMin] [$bank0 xMin] [$bank0 yMax]]]
  return $regions
}
