# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L SL R} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram7_256x34 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
}
set slow_libs {}
foreach flavor {LVT SLVT RVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor]
  }
}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DC_ASAP7*}

# FLOORPLAN
set core_utilization 63.0              ;# percent, cells after scan swap, taps and macros
set core_aspect [expr {4.0 / 3.0}]    ;# height over width
set core_margin 2.16                   ;# die edge to core, eight rows
set core_size {151.524 202.230}       ;# um, fixed at the RTL freeze from core_utilization; every grade keeps it
set macro_channel 5.0                  ;# least channel free of cells on the pin edge of every macro
set macro_halo 1.08                    ;# rows cut above and below macros
set west_column 30.0                   ;# ingress and completion logic
set east_column 30.0                   ;# memory port logic
set engine_band 10.0                   ;# crossbar above the lock banks, context reads below the north row

# Macro roles: master, instance path pattern, place and orientation.
# The macros' pins are on their left edge, so MY faces them east.
set macro_roles {
  {fakeregfile_64x64  *ctx_store*  north MX}
  {fakeram_256x64     *ctx_store*  north MX}
  {fakeram7_256x34    *bank*       south_west MY}
  {fakeram7_256x34    *bank*       south_east R0}
  {fakeregfile_32x46  *completion* west MY}
  {fakeregfile_128x64 *snapshot*   east R0}
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25                    ;# signoff allows 30 um from a tap

# PINS
# Port patterns by edge, in order along it: north to south, west to east
set pin_edges {
  west         {req_tvalid req_tready req_tlast req_tdata rsp_tvalid rsp_tready rsp_tdata}
  east         {mem_aw* mem_w* mem_b* mem_ar* mem_r*}
  south_west   {pclk presetn apb_*}
  south_middle {clk rst_n}
  south_east   {tck trst_n tap_* scan_mode scan_en scan_in scan_out}
}
set pin_layers_west_east {M4 M6}
set pin_layers_south {M5 M7}
set pin_gap_south 3.0                  ;# from the die centre to the APB and test groups
set pin_pitch_south 0.48

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.48 pitch 10.8 offset 1.0}
set m8_strap {width 1.6 spacing 1.0 pitch 6.25}
set m9_strap {width 1.6 spacing 1.0 pitch 6.25}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set m8_resistance 8.4e-3               ;# kohm per um, from the extraction rules
set m9_resistance 8.9e-3
set bump_pitch 50.0
set bump_offset 25.0                   ;# first bump centre from the die corner
set bump_size 20.0
set source_spacing 2.0                 ;# feed points along a strap under a pad

# SCAN
set scan_chain_count 32
set scan_balance_pct 2.0
set scan_domains {clk pclk}
set scan_exclude {
  {(^|\.)u_\w*reset_sync\w*\.}
  {(^|\.)u_\w*_reset\.}
  {(^|\.)\w*rst_sync\w*\.}
  {(^|\.)u_\w*_sync\.}
  {(^|\.)u_tap\.}
}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_lockup DLLx1_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_strip 10.0                    ;# height of the strips that placement order follows

# SPARE CELLS
# One cluster on every square of a grid over the rows, and four on a square
# that holds many control registers. Every cluster has the same cells.
set spare_pitch 20.0                   ;# um, side of a grid square
set spare_dense_registers 40           ;# control registers that make a square dense
set spare_control {^u_apb_regs[.] ^u_dispatcher[.] u_engine[.]}
set spare_data {[.]target_value [.]target_expected [.]target_addr [.]u_sorter[.] [.]w_data [.]beat_data [.]stage_addr [.]access_word}
set spare_cluster {
  inv   INVx1   2
  buf   BUFx2   1
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  xor2  XOR2x1  1
  xnor2 XNOR2x1 1
  ao22  AO22x1  2
  flop  SDFHx1  1
  tielo TIELOx1 1
  tiehi TIEHIx1 1
}
set spare_flavor L
set spare_rows 2                       ;# rows that a cluster spans

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.65
set port_buffer BUFx2_ASAP7_75t_L     ;# on every port that switches
set setup_margin 0.0
set max_placed_utilization 75.0

# CORNERS AND MODES
# Each mode is timed at SS and FF; the macros have one view, used in both.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set sdc_modes {func shift capture bist}

# CLOCK TREE
set clock_ports {clk pclk tck}
set clock_wire_layer M5                ;# estimate of clock wires; the platform's is 2.7 times as resistive
set trunk_layers M6-M7                 ;# clock nets above the leaves
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30                  ;# ps
set clock_max_slew 50                  ;# ps at register pins, at SS
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L   ;# beside a leaf, for each macro's clock pins
set insertion_limit 380                ;# ps at SS, every mode
set slvt_limit_pct 32.0

# TIMING REPAIR
set hold_margin 10                     ;# ps, every mode and corner

# ROUTING
set route_setup_margin 10.0            ;# ps, repair on global routes; rerouting after it takes some back
set route_setup_floor -18.0            ;# ps at SS on global routes, 2% of the clk period
set route_slew_margin 15               ;# percent of the slew and capacitance limits

# FINISHING
# The filler placer takes the fillers of each cell's own flavor.
set fill_cells {}
foreach flavor {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set physical_cells [concat $tap_master $fill_cells]
set rc_rules $platform_dir/rcx_patterns.rules

# GDS
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach flavor {L SL R} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set gds_allow_empty {fake.*}           ;# the kit has no layout of its SRAM models
set pin_datatype 251
set drawing_datatype 0
