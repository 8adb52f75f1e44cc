source flow/settings.tcl

# DESIGN
set design_top engine
set sdc_modes {func shift capture bist}

# FLOORPLAN
# The box is sized from the cells after scan swap and the taps. Its aspect
# and the edge of each interface group come from the pin plan, which the
# top's floorplan shares.
set core_utilization 70.0              ;# percent, cells after scan swap and taps
set core_margin 1.08                   ;# die edge to core, four rows

# PINS
# Interface groups and their ports, in order along an edge
set pin_groups {
  dispatch         {start_valid start_ctx start_header idle}
  context_read     {ctx_rd_valid ctx_rd_ready ctx_rd_entry ctx_rd_data_valid ctx_rd_even ctx_rd_odd}
  locks            {lock_req_valid lock_req_ready lock_req lock_rsp_valid lock_rsp}
  memory_read      {ar_valid ar_ready ar_addr ar_target r_valid r_target r_data r_error}
  memory_write     {w_valid w_ready w_addr w_data w_target b_valid b_target b_error}
  snapshot_read    {snap_rd_valid snap_rd_ready snap_rd_target snap_rd_data_valid snap_rd_data}
  completion       {cpl_valid cpl_ready cpl cpl_ctx}
  configuration    {lock_timeout lock_retry}
  clock_reset_scan {rst_n scan_en scan_in scan_out clk}
}
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_centred clk                    ;# at the middle of its edge, under the tree's root

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins,
# which the top joins from M7. The M5 straps are twice as dense as the base's:
# a clock leaf buffer draws about 40 uA from rails of M1 and M2 alone, and
# with straps 5.4 um apart the drop beside one read 2.65 mV (0.38%), over the
# engine's share of 0.3%. At 2.7 um it read 1.37 mV.
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set supply_pin_layer M6

# SCAN
# Four segments of equal length, each from scan_in[i] to scan_out[i]. The
# engine has no scan_mode, so a segment ends on its last flop.
set scan_chain_count 4
set scan_domains {clk}

# SPARE CELLS
# Register names carry no engine prefix here, so every register but the data
# registers counts as control. The spare flops are topped up in the densest
# clusters until the segments come out equal.
set spare_control {.}
set spare_data {^target_value ^target_expected ^target_addr ^u_sorter[.] ^w_data ^beat_data ^stage_addr ^access_word}

# PLACEMENT
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.73                 ;# a little over the starting utilization, for an even spread

# CLOCK TREE
# The top drives clk from a tap that leads its own leaves by the target, so
# the tree is kept small and balanced: three levels of SLVT buffers from a
# root at the middle of the box, which the clk pin faces. The latency is the
# late arrival at SS, 5% derate included, at the registers, with the
# constraints' driver on the clk port (13 ps of it).
set clock_ports {clk}
set trunk_layers M4-M5
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_latency_target 110           ;# ps, mean over the registers, every mode
set clock_latency_tolerance 10         ;# ps

# TIMING REPAIR
# The base's hold margin of 10 ps, and 6 ps more, since hold inside a block
# reads 4 to 6 ps worse in the flat run than alone.
set hold_margin 16                     ;# ps, every mode and corner
