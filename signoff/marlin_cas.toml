include = "signoff/marlin_cas.limits.toml"
design = "design.json"
patience = 2                   # about 120,000 cells before scan and repair

[files]
synth = "build/marlin_cas/synth/marlin_cas.v"
def = "build/marlin_cas/layout/final.def"
gds = "build/marlin_cas/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
# The kit's models of the register files have other ports than their views,
# so every macro takes our own model.
[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib"
model = ["model/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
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
from = ["*"]
to = ["*_sync.meta_q*"]
reason = "handshake requests and acknowledges and status bits, each through a two-flop synchronizer of the receiving clock"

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
# power.sources, the bump feed points, are written by the power grid step.
