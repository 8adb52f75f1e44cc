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
set engine_halo 1.08                   ;# rows cut around each engine
set context_band 3.0                   ;# least height from the north row to the first engine row
set crossbar_band 3.0                  ;# least height from the last engine row to the south row
set west_column 8.0                    ;# least width of the ingress registers beside the request pins
set memory_spine 8.0                   ;# least width between the engine columns
set port_strip 4.0                     ;# memory port registers beside their pins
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
