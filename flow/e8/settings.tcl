source flow/settings.tcl

# DESIGN
set design_top marlin_cas
set engine_master engine

# FLOORPLAN
# The outline starts from the base's rule: the cells of both levels after scan
# swap, the taps and the macros at core_utilization, 4:3. It grows a site at
# a time, with the rows that keep 4:3, until the plan fits, and never past the
# configuration's die limit.
set engine_columns 2
set engine_row_gap 1.08                ;# between engine rows, four rows for pin access
# Rows stop two sites short of each engine's west and east edges. Where they
# ran up to the edge, the rails of the east column's rows ended 6 nm from the
# engine's M1 and M2 obstructions (the engine stands off the site grid to keep
# its pins on track), and detailed routing left 1,079 spacing violations there.
# Above and below an engine the rails run along its edge, which is clean.
set engine_halo_x 0.108
set engine_halo_y 0.0
set context_band 3.0                   ;# least height from the north row to the first engine row
set crossbar_band 3.0                  ;# least height from the last engine row to the south row
set west_column 8.0                    ;# least width of the ingress registers beside the request pins
# The spine widens with the outline until the memory nets of every engine
# row take at most layer_limit of its tracks. The port strip keeps its width
# and is held to the same limit, with what M7 the east engine has left. The
# count alone needs 8.95 um (61.94% at the start); the layout keeps the
# 11.2 um that the die limit allows, which overflowed and missed setup less
# on global routes (attempts H-a and H-b).
set memory_spine 11.2                  ;# least width between the engine columns
set port_strip 4.0                     ;# memory port registers and their logic beside their pins
# Memory port pins on the east edge, north to south, centred on the merge
# at the middle of the engine block, with the read data directly below.
set memory_pins_block {mem_aw* mem_w* mem_ar* mem_b*}
set memory_pins_below {mem_r*}
# Cells of the memory port and the snapshot store by name, first match
# first. A row stage's pattern captures its engine row, counted from north.
set memory_units {
  {^u_mem_port[.]g_row\[(\d+)\][.]}  stage
  {^u_mem_port[.]}                    port
  {^u_snapshot[.]}                    snapshot
}
set logic_density 65.0                 ;# percent of a region's free area that the top's logic may take
set layer_limit 70.0                   ;# percent of the free tracks of one layer over an engine

# Macro roles: master, instance path pattern, place and orientation.
# The macros' pins are on their left edge, so MY faces them east.
set macro_roles {
  {fakeregfile_64x64  *ctx_store*  north MX}
  {fakeram_256x64     *ctx_store*  north MX}
  {fakeregfile_32x46  *completion* south_west MY}
  {fakeram7_256x34    *bank*       south_west MY}
  {fakeram7_256x34    *bank*       south_east R0}
  {fakeregfile_128x64 *snapshot*   south_middle R0}
}

# Regions of the top's logic, found by register name. The logic without a
# register of its own is shared out in proportion to the registers' area.
set unit_regions {
  {^u_ingress[.]}                north_west
  {^u_ctx_store[.]}              north_west
  {^u_dispatcher[.]}             north_west
  {^engine_busy_q}               north_west
  {^u_completion[.]}             north_west
  {^u_mem_port[.]}               memory
  {^u_snapshot[.]}               memory
  {^g_bank\[}                    south
  {^u_lock_xbar[.]}              south
  {^banks_ready}                 south
  {^u_apb_regs[.]}               south
  {^u_tap[.]}                    south
  {^u_mbist[.]}                  south
  {^u_(core|apb)_reset[.]}       south
}

# The side on which each interface group of the engine meets its unit
set group_partners {
  dispatch         north
  context_read     north
  memory_write     spine
  memory_read      spine
  snapshot_read    spine
  completion       south
  configuration    south
  locks            south
  clock_reset_scan south
}

# POWER GRID
# The base's grid and bump pattern on the larger die: eight VDD and seven VSS
# pads. The engine's M6 straps are its supply pins; the top's straps below
# M7 stop at the engines, and the M7 straps cross them and land on those pins.
set engine_supply_layer M6

# ENGINE TIMING
# The partition's Liberty view of each mode and corner, from E8_ENGINE_VIEWS
proc engine_liberty {mode corner} {
  return [file join $::env(E8_ENGINE_VIEWS) engine_${mode}_${corner}.lib]
}

# PLACEMENT
# The top's long nets run over the engines, where M1 to M5 are closed, so
# placement estimates take the M6 and M7 values for signal wires. Global
# routing then times every net on the layers that it takes. With the kit's
# own values placement buffered the long nets twice as heavily and global
# routing overflowed more, not less.
set signal_wire_layers {M6 M7}
set row_stage_cells {^u_mem_port[.]g_row\\?\[(\d+)\\?\][.]}   ;# cells of each row stage, with its row
set broadcast_engines 4                ;# engines that a net must reach to get a planned tree
set broadcast_root_buffer BUFx12f_ASAP7_75t_L
set broadcast_column_buffer BUFx8_ASAP7_75t_L

# CLOCK TREE
# M6 and M7 are the only layers over the engines and the busiest of the top,
# so the tree's nets above the leaves take M4 and M5 beside the engines too.
set top_clock_layers M4-M7
# Each engine's clk pin hangs on a tap of the top's tree that leads the top's
# registers by the engine's own latency (the partition's clock report).
# Cells of a tap's first buffer, with their delay at SS in ps; the others
# are of the first cell named.
set engine_tap_buffers {BUFx12f_ASAP7_75t_L 15 BUFx8_ASAP7_75t_L 17 BUFx6f_ASAP7_75t_L 19 BUFx4f_ASAP7_75t_L 23 BUFx3_ASAP7_75t_L 27 BUFx2_ASAP7_75t_L 32}
set tap_wire_delay 0.35                ;# ps a um of the way from the tree to the pin at SS, repeaters included
set tap_repeater_spacing 130.0         ;# um, longest wire between two buffers of a tap
set tap_stages 3                       ;# buffers that a tap may have beyond its repeaters
set tap_rounds 6                       ;# tries at each tap's arrival

# GLOBAL ROUTING
# Share of each layer's tracks that global routing holds back, as layer and
# share pairs; empty holds back none.
set route_layer_adjustments {}

# MODES IN THE FLOW
# The flow frees scan_en, so capture times exactly as shift, and bist as
# func with one more register held by case analysis. Repair therefore runs
# on func and shift at both corners, which halves the timer's memory, and
# the final report and sign-off time all four modes.
set flow_modes {func shift}
