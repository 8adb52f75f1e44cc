# The 1.2 GHz speed grade: the 1.1 GHz grade's configuration with its own
# limits, design file (clk at 0.833 ns) and build folder. Each mode passes
# the core period to the constraints.
include = "signoff/marlin_cas_1g2.limits.toml"
design = "design_1g2.json"
patience = 2                   # about 120,000 cells before scan and repair

[files]
synth = "build/marlin_cas_1g2/synth/marlin_cas.v"
def = "build/marlin_cas_1g2/layout/final.def"
gds = "build/marlin_cas_1g2/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CLK_PERIOD_PS = "833" }

# MACROS
# The kit's models of the register files have other ports than their views,
# so every macro takes our own model. The views are the kit's timing without
# its placeholder power (make macro-views), since [power.macro_mw] gives
# each macro the power that the requirements fix.
[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = "build/marlin_cas_1g2/macro_views/fakeram7_256x34.lib"
model = ["model/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "build/marlin_cas_1g2/macro_views/fakeram_256x64.lib"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/marlin_cas_1g2/macro_views/fakeregfile_64x64.lib"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/marlin_cas_1g2/macro_views/fakeregfile_128x64.lib"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "build/marlin_cas_1g2/macro_views/fakeregfile_32x46.lib"
model = ["model/macros/fakeregfile_32x46.v"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "asserted at any time and released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "scan_mode passes the resets straight to the logic, and the tester changes them only between patterns"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "the TAP reset of IEEE 1149.1 clears the TAP flops directly; trst_n is released with tap_tms high, where every TAP flop already loads its reset value"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_request_q", "u_apb_regs.snapshot_request_q", "u_tap.request_q"]
to = ["u_apb_regs.u_cfg_request_sync.meta_q", "u_apb_regs.u_snapshot_request_sync.meta_q", "u_mbist.u_request_sync.meta_q"]
reason = "requests of the configuration copy, the counter snapshot and the BIST start, each held until its acknowledge and taken through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_ack_q", "u_apb_regs.snapshot_ack_q", "u_mbist.ack_q"]
to = ["u_apb_regs.u_cfg_ack_sync.meta_q", "u_apb_regs.u_snapshot_ack_sync.meta_q", "u_tap.u_ack_sync.meta_q"]
reason = "acknowledges of those three handshakes, each held until the request falls or toggles again, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["banks_ready", "engine_busy_q*", "u_mbist.running_q", "u_mbist.waiting_q", "u_mbist.done_q"]
to = ["u_apb_regs.u_ready_sync.meta_q", "u_apb_regs.g_busy_sync*.u_busy_sync.meta_q", "u_apb_regs.u_bist_sync.meta_q",
      "u_tap.u_waiting_sync.meta_q", "u_tap.u_running_sync.meta_q", "u_tap.u_done_sync.meta_q"]
reason = "single status bits, each read on its own, through a two-flop synchronizer; the synchronized BIST done also qualifies the result below"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_hold_q"]
to = ["u_apb_regs.core_cfg_q"]
reason = "configuration mailbox: the APB side holds the copy from its request until the acknowledge, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_bank_q"]
to = ["u_apb_regs.apb_bank_q"]
reason = "counter snapshot: the core bank holds still from its acknowledge until the next request, and the APB side copies it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tap.request_select_q"]
to = ["u_mbist.select_q", "u_mbist.last_q", "u_mbist.state_q", "u_mbist.done_q"]
reason = "BIST select: the TAP holds the macro number with its start request, and the sequencer takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result_fail_q", "u_mbist.result_address_q"]
to = ["u_tap.result_fail_q", "u_tap.result_address_q"]
reason = "BIST result: the sequencer holds fail and the first failing address from its done edge until the next start or rst_n, and the TAP copies both as one word one tck cycle after the synchronized done rises, so every bit has been steady for a full tck cycle"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_mode gate on scan_out are added by the layout flow after placement"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between clk and pclk"

# POWER

# PORTS WITHOUT LOGIC
[[allow]]
what = "constant_output"
names = [
  "mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]",
  "mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awaddr[4]",
  "rsp_tdata[46]", "rsp_tdata[47]", "rsp_tdata[48]", "rsp_tdata[49]", "rsp_tdata[50]",
  "rsp_tdata[51]", "rsp_tdata[52]", "rsp_tdata[53]", "rsp_tdata[54]", "rsp_tdata[55]",
  "rsp_tdata[56]", "rsp_tdata[57]", "rsp_tdata[58]", "rsp_tdata[59]", "rsp_tdata[60]",
  "rsp_tdata[61]", "rsp_tdata[62]", "rsp_tdata[63]"
]
reason = "every access is one aligned 32-byte beat, so address bits 4:0 are 0, and completion word bits 63:46 are 0 by the interface specification"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "req_tdata[384]", "req_tdata[385]",
  "req_tdata[386]", "req_tdata[387]", "req_tdata[388]", "req_tdata[389]", "req_tdata[390]",
  "req_tdata[391]", "req_tdata[392]", "req_tdata[393]", "req_tdata[394]", "req_tdata[395]",
  "req_tdata[396]", "req_tdata[397]", "req_tdata[398]", "req_tdata[399]", "req_tdata[400]",
  "req_tdata[401]", "req_tdata[402]", "req_tdata[403]", "req_tdata[404]", "req_tdata[405]",
  "req_tdata[406]", "req_tdata[407]", "req_tdata[408]", "req_tdata[409]", "req_tdata[410]",
  "req_tdata[411]", "req_tdata[412]", "req_tdata[413]", "req_tdata[414]", "req_tdata[415]",
  "req_tdata[416]", "req_tdata[417]", "req_tdata[418]", "req_tdata[419]", "req_tdata[420]",
  "req_tdata[421]", "req_tdata[422]", "req_tdata[423]", "req_tdata[424]", "req_tdata[425]",
  "req_tdata[426]", "req_tdata[427]", "req_tdata[428]", "req_tdata[429]", "req_tdata[430]",
  "req_tdata[431]", "req_tdata[432]", "req_tdata[433]", "req_tdata[434]", "req_tdata[435]",
  "req_tdata[436]", "req_tdata[437]", "req_tdata[438]", "req_tdata[439]", "req_tdata[440]",
  "req_tdata[441]", "req_tdata[442]", "req_tdata[443]", "req_tdata[444]", "req_tdata[445]",
  "req_tdata[446]", "req_tdata[447]", "req_tdata[448]", "req_tdata[449]", "req_tdata[450]",
  "req_tdata[451]", "req_tdata[452]", "req_tdata[453]", "req_tdata[454]", "req_tdata[455]",
  "req_tdata[456]", "req_tdata[457]", "req_tdata[458]", "req_tdata[459]", "req_tdata[460]",
  "req_tdata[461]", "req_tdata[462]", "req_tdata[463]", "req_tdata[464]", "req_tdata[465]",
  "req_tdata[466]", "req_tdata[467]", "req_tdata[468]", "req_tdata[469]", "req_tdata[470]",
  "req_tdata[471]", "req_tdata[472]", "req_tdata[473]", "req_tdata[474]", "req_tdata[475]",
  "req_tdata[476]", "req_tdata[477]", "req_tdata[478]", "req_tdata[479]", "req_tdata[480]",
  "req_tdata[481]", "req_tdata[482]", "req_tdata[483]", "req_tdata[484]", "req_tdata[485]",
  "req_tdata[486]", "req_tdata[487]", "req_tdata[488]", "req_tdata[489]", "req_tdata[490]",
  "req_tdata[491]", "req_tdata[492]", "req_tdata[493]", "req_tdata[494]", "req_tdata[495]",
  "req_tdata[496]", "req_tdata[497]", "req_tdata[498]", "req_tdata[499]", "req_tdata[500]",
  "req_tdata[501]", "req_tdata[502]", "req_tdata[503]", "req_tdata[504]", "req_tdata[505]",
  "req_tdata[506]", "req_tdata[507]", "req_tdata[508]", "req_tdata[509]", "req_tdata[510]",
  "req_tdata[511]"
]
reason = "APB registers are word aligned with 16 writable bits at most, and request flits carry no field above bit 383"

# BUMP FEED POINTS
# Generated by flow/bumps.py (make layout-bumps) from the die of the placed design.
[power]
sources.VDD = [["M9", 29.950, 16.000], ["M9", 29.950, 18.000], ["M9", 29.950, 20.000], ["M9", 29.950, 22.000], ["M9", 29.950, 24.000], ["M9", 29.950, 26.000], ["M9", 29.950, 28.000], ["M9", 29.950, 30.000], ["M9", 29.950, 32.000], ["M9", 29.950, 34.000], ["M9", 23.700, 16.000], ["M9", 23.700, 18.000], ["M9", 23.700, 20.000], ["M9", 23.700, 22.000], ["M9", 23.700, 24.000], ["M9", 23.700, 26.000], ["M9", 23.700, 28.000], ["M9", 23.700, 30.000], ["M9", 23.700, 32.000], ["M9", 23.700, 34.000], ["M9", 17.450, 16.000], ["M9", 17.450, 18.000], ["M9", 17.450, 20.000], ["M9", 17.450, 22.000], ["M9", 17.450, 24.000], ["M9", 17.450, 26.000], ["M9", 17.450, 28.000], ["M9", 17.450, 30.000], ["M9", 17.450, 32.000], ["M9", 17.450, 34.000], ["M9", 29.950, 116.000], ["M9", 29.950, 118.000], ["M9", 29.950, 120.000], ["M9", 29.950, 122.000], ["M9", 29.950, 124.000], ["M9", 29.950, 126.000], ["M9", 29.950, 128.000], ["M9", 29.950, 130.000], ["M9", 29.950, 132.000], ["M9", 29.950, 134.000], ["M9", 23.700, 116.000], ["M9", 23.700, 118.000], ["M9", 23.700, 120.000], ["M9", 23.700, 122.000], ["M9", 23.700, 124.000], ["M9", 23.700, 126.000], ["M9", 23.700, 128.000], ["M9", 23.700, 130.000], ["M9", 23.700, 132.000], ["M9", 23.700, 134.000], ["M9", 17.450, 116.000], ["M9", 17.450, 118.000], ["M9", 17.450, 120.000], ["M9", 17.450, 122.000], ["M9", 17.450, 124.000], ["M9", 17.450, 126.000], ["M9", 17.450, 128.000], ["M9", 17.450, 130.000], ["M9", 17.450, 132.000], ["M9", 17.450, 134.000], ["M9", 79.950, 66.000], ["M9", 79.950, 68.000], ["M9", 79.950, 70.000], ["M9", 79.950, 72.000], ["M9", 79.950, 74.000], ["M9", 79.950, 76.000], ["M9", 79.950, 78.000], ["M9", 79.950, 80.000], ["M9", 79.950, 82.000], ["M9", 79.950, 84.000], ["M9", 73.700, 66.000], ["M9", 73.700, 68.000], ["M9", 73.700, 70.000], ["M9", 73.700, 72.000], ["M9", 73.700, 74.000], ["M9", 73.700, 76.000], ["M9", 73.700, 78.000], ["M9", 73.700, 80.000], ["M9", 73.700, 82.000], ["M9", 73.700, 84.000], ["M9", 67.450, 66.000], ["M9", 67.450, 68.000], ["M9", 67.450, 70.000], ["M9", 67.450, 72.000], ["M9", 67.450, 74.000], ["M9", 67.450, 76.000], ["M9", 67.450, 78.000], ["M9", 67.450, 80.000], ["M9", 67.450, 82.000], ["M9", 67.450, 84.000], ["M9", 79.950, 166.000], ["M9", 79.950, 168.000], ["M9", 79.950, 170.000], ["M9", 79.950, 172.000], ["M9", 79.950, 174.000], ["M9", 79.950, 176.000], ["M9", 79.950, 178.000], ["M9", 79.950, 180.000], ["M9", 79.950, 182.000], ["M9", 79.950, 184.000], ["M9", 73.700, 166.000], ["M9", 73.700, 168.000], ["M9", 73.700, 170.000], ["M9", 73.700, 172.000], ["M9", 73.700, 174.000], ["M9", 73.700, 176.000], ["M9", 73.700, 178.000], ["M9", 73.700, 180.000], ["M9", 73.700, 182.000], ["M9", 73.700, 184.000], ["M9", 67.450, 166.000], ["M9", 67.450, 168.000], ["M9", 67.450, 170.000], ["M9", 67.450, 172.000], ["M9", 67.450, 174.000], ["M9", 67.450, 176.000], ["M9", 67.450, 178.000], ["M9", 67.450, 180.000], ["M9", 67.450, 182.000], ["M9", 67.450, 184.000], ["M9", 129.950, 16.000], ["M9", 129.950, 18.000], ["M9", 129.950, 20.000], ["M9", 129.950, 22.000], ["M9", 129.950, 24.000], ["M9", 129.950, 26.000], ["M9", 129.950, 28.000], ["M9", 129.950, 30.000], ["M9", 129.950, 32.000], ["M9", 129.950, 34.000], ["M9", 123.700, 16.000], ["M9", 123.700, 18.000], ["M9", 123.700, 20.000], ["M9", 123.700, 22.000], ["M9", 123.700, 24.000], ["M9", 123.700, 26.000], ["M9", 123.700, 28.000], ["M9", 123.700, 30.000], ["M9", 123.700, 32.000], ["M9", 123.700, 34.000], ["M9", 117.450, 16.000], ["M9", 117.450, 18.000], ["M9", 117.450, 20.000], ["M9", 117.450, 22.000], ["M9", 117.450, 24.000], ["M9", 117.450, 26.000], ["M9", 117.450, 28.000], ["M9", 117.450, 30.000], ["M9", 117.450, 32.000], ["M9", 117.450, 34.000], ["M9", 129.950, 116.000], ["M9", 129.950, 118.000], ["M9", 129.950, 120.000], ["M9", 129.950, 122.000], ["M9", 129.950, 124.000], ["M9", 129.950, 126.000], ["M9", 129.950, 128.000], ["M9", 129.950, 130.000], ["M9", 129.950, 132.000], ["M9", 129.950, 134.000], ["M9", 123.700, 116.000], ["M9", 123.700, 118.000], ["M9", 123.700, 120.000], ["M9", 123.700, 122.000], ["M9", 123.700, 124.000], ["M9", 123.700, 126.000], ["M9", 123.700, 128.000], ["M9", 123.700, 130.000], ["M9", 123.700, 132.000], ["M9", 123.700, 134.000], ["M9", 117.450, 116.000], ["M9", 117.450, 118.000], ["M9", 117.450, 120.000], ["M9", 117.450, 122.000], ["M9", 117.450, 124.000], ["M9", 117.450, 126.000], ["M9", 117.450, 128.000], ["M9", 117.450, 130.000], ["M9", 117.450, 132.000], ["M9", 117.450, 134.000]]
sources.VSS = [["M9", 32.550, 66.000], ["M9", 32.550, 68.000], ["M9", 32.550, 70.000], ["M9", 32.550, 72.000], ["M9", 32.550, 74.000], ["M9", 32.550, 76.000], ["M9", 32.550, 78.000], ["M9", 32.550, 80.000], ["M9", 32.550, 82.000], ["M9", 32.550, 84.000], ["M9", 26.300, 66.000], ["M9", 26.300, 68.000], ["M9", 26.300, 70.000], ["M9", 26.300, 72.000], ["M9", 26.300, 74.000], ["M9", 26.300, 76.000], ["M9", 26.300, 78.000], ["M9", 26.300, 80.000], ["M9", 26.300, 82.000], ["M9", 26.300, 84.000], ["M9", 20.050, 66.000], ["M9", 20.050, 68.000], ["M9", 20.050, 70.000], ["M9", 20.050, 72.000], ["M9", 20.050, 74.000], ["M9", 20.050, 76.000], ["M9", 20.050, 78.000], ["M9", 20.050, 80.000], ["M9", 20.050, 82.000], ["M9", 20.050, 84.000], ["M9", 32.550, 166.000], ["M9", 32.550, 168.000], ["M9", 32.550, 170.000], ["M9", 32.550, 172.000], ["M9", 32.550, 174.000], ["M9", 32.550, 176.000], ["M9", 32.550, 178.000], ["M9", 32.550, 180.000], ["M9", 32.550, 182.000], ["M9", 32.550, 184.000], ["M9", 26.300, 166.000], ["M9", 26.300, 168.000], ["M9", 26.300, 170.000], ["M9", 26.300, 172.000], ["M9", 26.300, 174.000], ["M9", 26.300, 176.000], ["M9", 26.300, 178.000], ["M9", 26.300, 180.000], ["M9", 26.300, 182.000], ["M9", 26.300, 184.000], ["M9", 20.050, 166.000], ["M9", 20.050, 168.000], ["M9", 20.050, 170.000], ["M9", 20.050, 172.000], ["M9", 20.050, 174.000], ["M9", 20.050, 176.000], ["M9", 20.050, 178.000], ["M9", 20.050, 180.000], ["M9", 20.050, 182.000], ["M9", 20.050, 184.000], ["M9", 82.550, 16.000], ["M9", 82.550, 18.000], ["M9", 82.550, 20.000], ["M9", 82.550, 22.000], ["M9", 82.550, 24.000], ["M9", 82.550, 26.000], ["M9", 82.550, 28.000], ["M9", 82.550, 30.000], ["M9", 82.550, 32.000], ["M9", 82.550, 34.000], ["M9", 76.300, 16.000], ["M9", 76.300, 18.000], ["M9", 76.300, 20.000], ["M9", 76.300, 22.000], ["M9", 76.300, 24.000], ["M9", 76.300, 26.000], ["M9", 76.300, 28.000], ["M9", 76.300, 30.000], ["M9", 76.300, 32.000], ["M9", 76.300, 34.000], ["M9", 70.050, 16.000], ["M9", 70.050, 18.000], ["M9", 70.050, 20.000], ["M9", 70.050, 22.000], ["M9", 70.050, 24.000], ["M9", 70.050, 26.000], ["M9", 70.050, 28.000], ["M9", 70.050, 30.000], ["M9", 70.050, 32.000], ["M9", 70.050, 34.000], ["M9", 82.550, 116.000], ["M9", 82.550, 118.000], ["M9", 82.550, 120.000], ["M9", 82.550, 122.000], ["M9", 82.550, 124.000], ["M9", 82.550, 126.000], ["M9", 82.550, 128.000], ["M9", 82.550, 130.000], ["M9", 82.550, 132.000], ["M9", 82.550, 134.000], ["M9", 76.300, 116.000], ["M9", 76.300, 118.000], ["M9", 76.300, 120.000], ["M9", 76.300, 122.000], ["M9", 76.300, 124.000], ["M9", 76.300, 126.000], ["M9", 76.300, 128.000], ["M9", 76.300, 130.000], ["M9", 76.300, 132.000], ["M9", 76.300, 134.000], ["M9", 70.050, 116.000], ["M9", 70.050, 118.000], ["M9", 70.050, 120.000], ["M9", 70.050, 122.000], ["M9", 70.050, 124.000], ["M9", 70.050, 126.000], ["M9", 70.050, 128.000], ["M9", 70.050, 130.000], ["M9", 70.050, 132.000], ["M9", 70.050, 134.000], ["M9", 132.550, 66.000], ["M9", 132.550, 68.000], ["M9", 132.550, 70.000], ["M9", 132.550, 72.000], ["M9", 132.550, 74.000], ["M9", 132.550, 76.000], ["M9", 132.550, 78.000], ["M9", 132.550, 80.000], ["M9", 132.550, 82.000], ["M9", 132.550, 84.000], ["M9", 126.300, 66.000], ["M9", 126.300, 68.000], ["M9", 126.300, 70.000], ["M9", 126.300, 72.000], ["M9", 126.300, 74.000], ["M9", 126.300, 76.000], ["M9", 126.300, 78.000], ["M9", 126.300, 80.000], ["M9", 126.300, 82.000], ["M9", 126.300, 84.000], ["M9", 120.050, 66.000], ["M9", 120.050, 68.000], ["M9", 120.050, 70.000], ["M9", 120.050, 72.000], ["M9", 120.050, 74.000], ["M9", 120.050, 76.000], ["M9", 120.050, 78.000], ["M9", 120.050, 80.000], ["M9", 120.050, 82.000], ["M9", 120.050, 84.000], ["M9", 132.550, 166.000], ["M9", 132.550, 168.000], ["M9", 132.550, 170.000], ["M9", 132.550, 172.000], ["M9", 132.550, 174.000], ["M9", 132.550, 176.000], ["M9", 132.550, 178.000], ["M9", 132.550, 180.000], ["M9", 132.550, 182.000], ["M9", 132.550, 184.000], ["M9", 126.300, 166.000], ["M9", 126.300, 168.000], ["M9", 126.300, 170.000], ["M9", 126.300, 172.000], ["M9", 126.300, 174.000], ["M9", 126.300, 176.000], ["M9", 126.300, 178.000], ["M9", 126.300, 180.000], ["M9", 126.300, 182.000], ["M9", 126.300, 184.000], ["M9", 120.050, 166.000], ["M9", 120.050, 168.000], ["M9", 120.050, 170.000], ["M9", 120.050, 172.000], ["M9", 120.050, 174.000], ["M9", 120.050, 176.000], ["M9", 120.050, 178.000], ["M9", 120.050, 180.000], ["M9", 120.050, 182.000], ["M9", 120.050, 184.000]]
