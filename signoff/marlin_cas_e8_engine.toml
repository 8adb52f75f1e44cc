include = "signoff/marlin_cas_e8_engine.limits.toml"
design = "e8/design_e8_engine.json"

[files]
synth = "build/marlin_cas_e8_engine/synth/engine.v"
def = "build/marlin_cas_e8_engine/layout/final.def"
gds = "build/marlin_cas_e8_engine/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/engine/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/engine/bist.sdc"]

# PORT BUDGETS
# Those of constraints/engine/ports.sdc, the same in every mode, in ns from the
# mean clock arrival at the engine's registers. Printed by
# flow/engine/port_limits.py (make engine-port-limits).
# RESET
[[timing.port]]
name = ["rst_n"]
input_ns = [0.025, 0.370]

# DISPATCH
[[timing.port]]
name = ["start_ctx"]
input_ns = [0.025, 0.245]

[[timing.port]]
name = ["start_header"]
input_ns = [0.010, 0.595]

[[timing.port]]
name = ["start_valid"]
input_ns = [0.000, 0.200]

[[timing.port]]
name = ["idle"]
output_ns = [0.010, 0.660]

# CONTEXT READ
[[timing.port]]
name = ["ctx_rd_data_valid"]
input_ns = [0.005, 0.155]

[[timing.port]]
name = ["ctx_rd_even"]
input_ns = [0.005, 0.630]

[[timing.port]]
name = ["ctx_rd_odd"]
input_ns = [0.005, 0.560]

[[timing.port]]
name = ["ctx_rd_ready"]
input_ns = [0.030, 0.620]

[[timing.port]]
name = ["ctx_rd_entry"]
output_ns = [-0.005, 0.425]

[[timing.port]]
name = ["ctx_rd_valid"]
output_ns = [0.030, 0.660]

# LOCKS
[[timing.port]]
name = ["lock_req_ready"]
input_ns = [0.015, 0.555]

[[timing.port]]
name = ["lock_rsp"]
input_ns = [0.000, 0.135]

[[timing.port]]
name = ["lock_rsp_valid"]
input_ns = [0.000, 0.125]

[[timing.port]]
name = ["lock_req"]
output_ns = [0.000, 0.760]

[[timing.port]]
name = ["lock_req_valid"]
output_ns = [0.030, 0.755]

# MEMORY READ
[[timing.port]]
name = ["ar_ready"]
input_ns = [0.030, 0.435]

[[timing.port]]
name = ["r_data"]
input_ns = [0.025, 0.545]

[[timing.port]]
name = ["r_error"]
input_ns = [0.055, 0.395]

[[timing.port]]
name = ["r_target"]
input_ns = [0.050, 0.395]

[[timing.port]]
name = ["r_valid"]
input_ns = [0.000, 0.175]

[[timing.port]]
name = ["ar_addr"]
output_ns = [0.000, 0.520]

[[timing.port]]
name = ["ar_target"]
output_ns = [0.005, 0.360]

[[timing.port]]
name = ["ar_valid"]
output_ns = [0.030, 0.665]

# MEMORY WRITE
[[timing.port]]
name = ["b_error"]
input_ns = [0.030, 0.350]

[[timing.port]]
name = ["b_target"]
input_ns = [0.025, 0.600]

[[timing.port]]
name = ["b_valid"]
input_ns = [0.000, 0.125]

[[timing.port]]
name = ["w_ready"]
input_ns = [0.035, 0.415]

[[timing.port]]
name = ["w_addr"]
output_ns = [0.000, 0.520]

[[timing.port]]
name = ["w_data"]
output_ns = [0.000, 0.390]

[[timing.port]]
name = ["w_target"]
output_ns = [0.005, 0.360]

[[timing.port]]
name = ["w_valid"]
output_ns = [0.040, 0.650]

# SNAPSHOT READ
[[timing.port]]
name = ["snap_rd_data"]
input_ns = [0.005, 0.380]

[[timing.port]]
name = ["snap_rd_data_valid"]
input_ns = [0.000, 0.125]

[[timing.port]]
name = ["snap_rd_ready"]
input_ns = [0.020, 0.555]

[[timing.port]]
name = ["snap_rd_target"]
output_ns = [0.000, 0.305]

[[timing.port]]
name = ["snap_rd_valid"]
output_ns = [0.020, 0.650]

# COMPLETION
[[timing.port]]
name = ["cpl_ready"]
input_ns = [0.040, 0.520]

[[timing.port]]
name = ["cpl"]
output_ns = [-0.015, 0.410]

[[timing.port]]
name = ["cpl_ctx"]
output_ns = [-0.005, 0.260]

[[timing.port]]
name = ["cpl_valid"]
output_ns = [0.015, 0.715]

# CONFIGURATION
[[timing.port]]
name = ["lock_timeout"]
input_ns = [0.025, 0.555]

[[timing.port]]
name = ["lock_retry"]
output_ns = [0.025, 0.525]

# SCAN PORTS
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the four segments from scan_in to scan_out are added by the layout flow after placement"

# MACROS OF THE BENCH
# The engine is tested where it stands, in the top's bench, whose SRAM
# wrappers need the macros' own models.
[[macro]]
name = "fakeram7_256x34"
model = ["model/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

# PORTS WITHOUT LOGIC
[[allow]]
what = "constant_output"
names = ["ar_addr[0]", "ar_addr[1]", "ar_addr[2]", "w_addr[0]", "w_addr[1]", "w_addr[2]", "cpl[43]", "cpl[44]", "cpl[45]"]
reason = "the engine reads and writes whole 64-bit words, so address bits 2:0 are 0, and the completion word's spare field (bits 45:43) is stored as 0"

[[allow]]
what = "unread_input"
names = ["ctx_rd_even[0]", "ctx_rd_even[1]", "ctx_rd_even[2]", "ctx_rd_odd[0]", "ctx_rd_odd[1]", "ctx_rd_odd[2]"]
reason = "a target's address is word aligned, so the context store's address bits 2:0 are 0 and the engine keeps bits 63:3 alone"

# SUPPLY FEED POINTS
# The top joins the M6 supply pins from its M7 straps, which cross them at the
# M7 pitch. Generated by flow/engine/sources.py (make engine-sources) from
# the routed DEF.
[power]
sources.VDD = [["M6", 6.480, 1.593], ["M6", 17.280, 1.593], ["M6", 28.080, 1.593], ["M6", 38.880, 1.593], ["M6", 49.680, 1.593], ["M6", 60.480, 1.593], ["M6", 71.280, 1.593], ["M6", 6.480, 6.993], ["M6", 17.280, 6.993], ["M6", 28.080, 6.993], ["M6", 38.880, 6.993], ["M6", 49.680, 6.993], ["M6", 60.480, 6.993], ["M6", 71.280, 6.993], ["M6", 6.480, 12.393], ["M6", 17.280, 12.393], ["M6", 28.080, 12.393], ["M6", 38.880, 12.393], ["M6", 49.680, 12.393], ["M6", 60.480, 12.393], ["M6", 71.280, 12.393], ["M6", 6.480, 17.793], ["M6", 17.280, 17.793], ["M6", 28.080, 17.793], ["M6", 38.880, 17.793], ["M6", 49.680, 17.793], ["M6", 60.480, 17.793], ["M6", 71.280, 17.793], ["M6", 6.480, 23.193], ["M6", 17.280, 23.193], ["M6", 28.080, 23.193], ["M6", 38.880, 23.193], ["M6", 49.680, 23.193], ["M6", 60.480, 23.193], ["M6", 71.280, 23.193], ["M6", 6.480, 28.593], ["M6", 17.280, 28.593], ["M6", 28.080, 28.593], ["M6", 38.880, 28.593], ["M6", 49.680, 28.593], ["M6", 60.480, 28.593], ["M6", 71.280, 28.593], ["M6", 6.480, 33.993], ["M6", 17.280, 33.993], ["M6", 28.080, 33.993], ["M6", 38.880, 33.993], ["M6", 49.680, 33.993], ["M6", 60.480, 33.993], ["M6", 71.280, 33.993]]
sources.VSS = [["M6", 6.480, 1.977], ["M6", 17.280, 1.977], ["M6", 28.080, 1.977], ["M6", 38.880, 1.977], ["M6", 49.680, 1.977], ["M6", 60.480, 1.977], ["M6", 71.280, 1.977], ["M6", 6.480, 7.377], ["M6", 17.280, 7.377], ["M6", 28.080, 7.377], ["M6", 38.880, 7.377], ["M6", 49.680, 7.377], ["M6", 60.480, 7.377], ["M6", 71.280, 7.377], ["M6", 6.480, 12.777], ["M6", 17.280, 12.777], ["M6", 28.080, 12.777], ["M6", 38.880, 12.777], ["M6", 49.680, 12.777], ["M6", 60.480, 12.777], ["M6", 71.280, 12.777], ["M6", 6.480, 18.177], ["M6", 17.280, 18.177], ["M6", 28.080, 18.177], ["M6", 38.880, 18.177], ["M6", 49.680, 18.177], ["M6", 60.480, 18.177], ["M6", 71.280, 18.177], ["M6", 6.480, 23.577], ["M6", 17.280, 23.577], ["M6", 28.080, 23.577], ["M6", 38.880, 23.577], ["M6", 49.680, 23.577], ["M6", 60.480, 23.577], ["M6", 71.280, 23.577], ["M6", 6.480, 28.977], ["M6", 17.280, 28.977], ["M6", 28.080, 28.977], ["M6", 38.880, 28.977], ["M6", 49.680, 28.977], ["M6", 60.480, 28.977], ["M6", 71.280, 28.977], ["M6", 6.480, 34.377], ["M6", 17.280, 34.377], ["M6", 28.080, 34.377], ["M6", 38.880, 34.377], ["M6", 49.680, 34.377], ["M6", 60.480, 34.377], ["M6", 71.280, 34.377]]
