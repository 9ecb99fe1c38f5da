# PAD RING
# Sides are listed in the order the pinout gives them: west and east from
# north to south, north and south from west to east.
set pad_order(west)  {adc_clk vdd_w0 adc_valid adc_i7 adc_i6 vss_w0 adc_i5 adc_i4 iovdd_w iovss_w adc_i3 adc_i2 vdd_w1 adc_i1 adc_i0 vss_w1}
set pad_order(north) {core_clk core_rst_n vdd_n0 adc_q7 adc_q6 vss_n0 adc_q5 adc_q4 iovdd_n iovss_n adc_q3 adc_q2 vdd_n1 adc_q1 adc_q0 vss_n1}
set pad_order(east)  {vdd_e0 iovdd_e0 spi_sclk spi_cs_n iovss_e0 spi_mosi spi_miso vss_e0 iovdd_e1 iovss_e1 status_irq status_lock vdd_e1 iovdd_e2 iovss_e2 vss_e1}
set pad_order(south) {vss_s0 scan_en test_mode vdd_s0 scan_in0 scan_in1 scan_in2 scan_in3 iovdd_s iovss_s scan_out0 scan_out1 vss_s1 scan_out2 scan_out3 vdd_s1}

set bondpad_size 70.0
set sealring_offset 70.0
set io_length 180.0                     ;# pad cell depth, also the corner cell side
set pad_width 80.0

# UTILIZATION
# Standard cells without fill, plus macros, over the core, on the routed design.
set target_utilization 53.0
set placed_utilization_floor 46.0       ;# the tree and hold repair add up to 7 points after placement

# MACROS
set snapshot_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set psum_master RM_IHPSG13_1P_512x32_c2_bm_bist
set grid_master RM_IHPSG13_1P_1024x64_c2_bm_bist

set macro_halo 20.0
set macro_gap 40.0                      ;# between macros that sit side by side
set psum_channel 100.0                  ;# between the two psum macros, for their port logic

# CLOCK TRUNK
# core_clk enters at the north-west pad. TopMetal1 runs upright, so the trunk
# is a TopMetal1 spine down the west side of the core from a repeater beside
# the pad to a repeater level with the core centre, then a Metal5 leg east to
# the repeater at the centre that feeds the tree. The power straps on
# TopMetal1 leave a channel of this width centred on the spine.
set trunk_channel_width 40.0
set trunk_spine_inset 30.0              ;# spine to the core's west edge
set trunk_master sg13g2_buf_16
set trunk_root_offset 20.0              ;# centre repeater, west of the engine gate

# EARLY CLOCK BRANCHES
# SRAM clock pins are scheduled ahead of the mean flop arrival of their clock
# by this much at the slow corner. The data and bit-mask hold of the 1024x64
# macro reaches 1.06 ns at the tree's slew (0.43 ns fast), against a minimum
# clock-to-output of about 0.3 ns (0.12 ns fast) at the launching flops.
set sram_clock_offset 0.8
set branch_buffer sg13g2_buf_16
set sram_clock_driver sg13g2_buf_8      ;# after each SRAM copy of the engine clock gate

# ROUTING LAYERS
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set clock_trunk_layers {TopMetal1}
set power_layers {Metal1 Metal5 TopMetal1 TopMetal2}

# SCAN
set scan_chain_count 4

# SPARE CELLS
# Specification, Spare cells. Every register has a complete cluster within
# spare_reach (Manhattan, to the farthest cell of the cluster); the sites are
# chosen to cover every register within spare_cover_radius, which leaves room
# for the cluster's extent and the detailed placer's moves.
set spare_reach 150.0
set spare_cover_radius 125.0
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8                  ;# the kit's default_max_fanout
# kind, master, count in each cluster
set spare_cluster_kinds {
  nand2 sg13g2_nand2_1  1
  nor2  sg13g2_nor2_1   1
  and2  sg13g2_and2_1   1
  or2   sg13g2_or2_1    1
  inv   sg13g2_inv_1    2
  mux2  sg13g2_mux2_1   1
  a21o  sg13g2_a21o_1   1
  dff   sg13g2_dfrbpq_1 1
}

# A clock buffer that takes over every load of a net, driven by that net.
proc insert_driver {master name input_net} {
  set block [ord::get_db_block]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output_net
    }
  }
  [$driver findITerm A] connect $input_net
  [$driver findITerm X] connect $output_net
  return $driver
}

proc trunk_spine_x {} {
  return [expr {[microns [[[ord::get_db_block] getCoreArea] xMin]] + $::trunk_spine_inset}]
}

proc macro_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The standard cells, the pads and the SRAMs at one corner, slow or fast.
proc corner_libraries {corner sram_masters} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  switch $corner {
    slow {set names {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}}
    fast {set names {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}}
    default {error "Unknown corner $corner"}
  }
  lassign $names stdcell io sram_corner
  set libraries [list $platform/$stdcell.lib $platform/$io.lib]
  foreach master $sram_masters {
    lappend libraries $sram/${master}_$sram_corner.lib
  }
  return $libraries
}

proc slow_libraries {sram_masters} {
  return [corner_libraries slow $sram_masters]
}

# Cut resistances from the technology LEF: each LAYER of TYPE CUT and its
# RESISTANCE line.
proc lef_cut_resistances {path} {
  set cuts [dict create]
  set layer ""
  set cut 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $file
  return $cuts
}
