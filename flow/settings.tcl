# Flow settings for claytonia_ddc

# Platform
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set top claytonia_ddc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ddc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set site asap7sc7p5t

# Parameters of a speed grade
# A grade passes its period, constraints, ABC target and threshold-voltage policy through the environment. The
# defaults are the block's own, with which the released levels are built.
proc flow_parameter {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set clock_period_ps [flow_parameter FLOW_PERIOD_PS 889]
set func_sdc [flow_parameter FLOW_SDC constraints/func.sdc]
set abc_target_ps [flow_parameter FLOW_ABC_TARGET_PS $clock_period_ps]
set vt_policy [flow_parameter FLOW_VT_POLICY repair]
set slvt_target_ps [flow_parameter FLOW_SLVT_TARGET_PS 25.0]
set slvt_cap_mw [flow_parameter FLOW_SLVT_CAP_MW 1.0]
if {$vt_policy ni {repair priced}} {
  error "settings: FLOW_VT_POLICY is $vt_policy, expected repair or priced"
}

# Standard cell libraries by threshold flavour and corner
proc cell_libs {vt corner} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Macros
set macro_masters {fakeram7_64x21 fakeregfile_64x64}
set macro_libs [list $lib_dir/fakeram7_64x21.lib $lib_dir/fakeregfile_64x64.lib]
set macro_lefs [list $lef_dir/fakeram7_64x21.lef $lef_dir/fakeregfile_64x64.lef]

# Clock gate comes from the RVT sequential library
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_lib(SS) $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Technology and cell views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the adder cells are slower than the gates ABC builds.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1* HAxp5* *_ASAP7_75t_R}
# Under the priced policy, SLVT comes only from the priced step after the tree, so every repair is kept from it.
if {$vt_policy eq "priced"} {
  lappend dont_use_cells *_ASAP7_75t_SL
}

# Buffers that a trace passes through
# Every master that repair may insert on a net is listed, delay cells included, or a chain or net trace stops at it.
# BUFFER_MASTERS replaces the list for the floorplan check's own negative test.
set buffer_masters {BUF* HB*}
if {[info exists ::env(BUFFER_MASTERS)] && $::env(BUFFER_MASTERS) ne ""} {
  set buffer_masters $::env(BUFFER_MASTERS)
}
proc is_buffer {master_name} {
  foreach pattern $::buffer_masters {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Scan and test cells
set lockup_cell DLLx1_ASAP7_75t_L
set scan_chains 12

# Floorplan targets
# The outline was sized from the first synthesis at 52% utilization and 1.6:1, and is fixed since RTL freeze.
set core_utilization 0.52
set aspect_ratio 1.6
set core_margin 2.16
set die_box {0.000 0.000 164.646 104.490}
set core_box {2.160 2.160 162.486 102.330}
set tap_cell TAPCELL_ASAP7_75t_L
set signal_top_layer M7
set signal_bottom_layer M2
set clock_bottom_layer M4

# SLVT budget
set slvt_share_max 0.28

# Views for an OpenROAD session at one corner
# A stage that starts from a database reads the Liberty only.
proc read_views {{corner SS} {with_lef 1}} {
  global tech_lef cell_lefs macro_lefs macro_libs
  suppress_message STA 1212
  if {$with_lef} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  }
  foreach vt {LVT SLVT RVT} {
    foreach lib [cell_libs $vt $corner] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Views at the slow and fast corners, for a session that repairs or reports both
proc read_corner_views {} {
  global macro_libs
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt {LVT SLVT RVT} {
      foreach lib [cell_libs $vt $corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Parasitic estimates and routing layers for placement
proc set_estimates {} {
  global platform_dir signal_bottom_layer signal_top_layer clock_bottom_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
  set_routing_layers -clock $clock_bottom_layer-$signal_top_layer
}

# Clock wires on their own layers
# The tree is routed on M5 to M7. Extraction of release 1.2's routed tree read its long nets at 17 to 29 ohm/um and
# 0.114 to 0.155 fF/um, where the estimate at M5's values (19.3 ohm/um, 0.172 fF/um) clocked every register 13 to
# 15 ps late at FF.
proc set_clock_estimate {} {
  global signal_top_layer
  set_routing_layers -clock M5-$signal_top_layer
  set_wire_rc -clock -resistance 0.022 -capacitance 0.125
}

# Worst slack and total negative slack of a corner, in ps
# Both come from a path search, because after many cell swaps the timer's cached worst slack read -530 ps where the
# paths read +20.9 ps.
proc slack_ps {corner side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format %.1f $worst]
}
proc tns_ps {corner side} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format %.1f $total]
}

# Cells that repair may not use
proc set_cell_limits {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# Spare cell groups
# Each group holds what a small metal-only change needs, tied low through its own tie cell. The pitch is the largest
# at which every point of the core lies within the reach of a grid point (pitch / sqrt 2).
set spare_reach_um 15.0
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cells {
  nand2 NAND2xp5_ASAP7_75t_L
  nor2 NOR2xp33_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  xor2 XOR2xp5_ASAP7_75t_L
  xnor2 XNOR2xp5_ASAP7_75t_L
  nand4 NAND4xp75_ASAP7_75t_L
  nor4 NOR4xp75_ASAP7_75t_L
  aoi21 AOI21xp5_ASAP7_75t_L
  oai21 OAI21xp5_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}

# Spare cells, by instance name
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Placement
set place_density 0.66

# Whole text of a file
proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}
