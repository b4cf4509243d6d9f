include = "signoff/jihlava_psr_1100.limits.toml"
name = "jihlava_psr_1100"
design = "grade1100/design.json"

# SPEED GRADE 1100: the block at 1.1 GHz in release 1.3's slot, built by grade1100/grade.mk in
# build/grade1100 from release 1.4's RTL (ERROR_COUNT saturates), with its own constraints.

[vars]
stage = "6_final"

[files]
synth = "build/grade1100/flow/results/asap7/jihlava_psr/base/1_2_yosys.v"
odb = "build/grade1100/flow/results/asap7/jihlava_psr/base/$stage.odb"
gds = "build/grade1100/flow/results/asap7/jihlava_psr/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["grade1100/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade1100/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["grade1100/constraints/mbist.sdc"]

# PORT BUDGETS BEYOND THE LIMITS
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.100]

# The scan ports' budget is a fifth of the clk_core period (0.909 ns).
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.182]
output_ns = [0.0, 0.182]

[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 8.0]

# The tester times every port in shift against its 10 ns clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
# The kit ships no usable model of these SRAMs, so the testbench's own models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["tb/psr_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/psr_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/psr_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/psr_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word accesses are served, so the byte address is ignored, and SEQ and NONSEQ transfers are served alike"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func", "mbist"]
reason = "the core reset is asserted and released through a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in scan test the tester drives the core reset directly, around the synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously; it leaves Test-Logic-Reset only on tms, so the release needs no synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["register_request", "register_acknowledge", "bist_request", "bist_request_seen"]
reason = "four-phase request and acknowledge between hclk, tck and the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_in_reset", "core_idle", "bist_hold", "bist_done", "bist_any_fail", "run", "bist_pass", "bist_fail"]
reason = "status bits, each synchronized alone; they change only while BIST or the core is busy and are read after"

[[crossing]]
scheme = "qualified"
from = ["register_write", "register_address", "register_wdata", "register_rdata"]
reason = "held stable from before the request until after the acknowledge of the handshake"

# POWER
# Bumps sit at (25 + 50i, 25 + 50j) um, VDD where i + j is even. Each 16 um pad feeds the two straps
# of its net under it, at three points each. Power is averaged while the peak run's messages flow.
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [
  ["M9", 19.0, 19.0], ["M9", 19.0, 25.0], ["M9", 19.0, 31.0], ["M9", 27.0, 19.0], ["M9", 27.0, 25.0], ["M9", 27.0, 31.0],
  ["M9", 19.0, 119.0], ["M9", 19.0, 125.0], ["M9", 19.0, 131.0], ["M9", 27.0, 119.0], ["M9", 27.0, 125.0], ["M9", 27.0, 131.0],
  ["M9", 69.0, 69.0], ["M9", 69.0, 75.0], ["M9", 69.0, 81.0], ["M9", 77.0, 69.0], ["M9", 77.0, 75.0], ["M9", 77.0, 81.0],
  ["M9", 119.0, 19.0], ["M9", 119.0, 25.0], ["M9", 119.0, 31.0], ["M9", 127.0, 19.0], ["M9", 127.0, 25.0], ["M9", 127.0, 31.0],
  ["M9", 119.0, 119.0], ["M9", 119.0, 125.0], ["M9", 119.0, 131.0], ["M9", 127.0, 119.0], ["M9", 127.0, 125.0], ["M9", 127.0, 131.0],
  ["M9", 169.0, 69.0], ["M9", 169.0, 75.0], ["M9", 169.0, 81.0], ["M9", 177.0, 69.0], ["M9", 177.0, 75.0], ["M9", 177.0, 81.0],
  ["M9", 219.0, 19.0], ["M9", 219.0, 25.0], ["M9", 219.0, 31.0], ["M9", 227.0, 19.0], ["M9", 227.0, 25.0], ["M9", 227.0, 31.0],
  ["M9", 219.0, 119.0], ["M9", 219.0, 125.0], ["M9", 219.0, 131.0], ["M9", 227.0, 119.0], ["M9", 227.0, 125.0], ["M9", 227.0, 131.0],
]
sources.VSS = [
  ["M9", 23.0, 69.0], ["M9", 23.0, 75.0], ["M9", 23.0, 81.0], ["M9", 31.0, 69.0], ["M9", 31.0, 75.0], ["M9", 31.0, 81.0],
  ["M9", 73.0, 19.0], ["M9", 73.0, 25.0], ["M9", 73.0, 31.0], ["M9", 81.0, 19.0], ["M9", 81.0, 25.0], ["M9", 81.0, 31.0],
  ["M9", 73.0, 119.0], ["M9", 73.0, 125.0], ["M9", 73.0, 131.0], ["M9", 81.0, 119.0], ["M9", 81.0, 125.0], ["M9", 81.0, 131.0],
  ["M9", 123.0, 69.0], ["M9", 123.0, 75.0], ["M9", 123.0, 81.0], ["M9", 131.0, 69.0], ["M9", 131.0, 75.0], ["M9", 131.0, 81.0],
  ["M9", 173.0, 19.0], ["M9", 173.0, 25.0], ["M9", 173.0, 31.0], ["M9", 181.0, 19.0], ["M9", 181.0, 25.0], ["M9", 181.0, 31.0],
  ["M9", 173.0, 119.0], ["M9", 173.0, 125.0], ["M9", 173.0, 131.0], ["M9", 181.0, 119.0], ["M9", 181.0, 125.0], ["M9", 181.0, 131.0],
  ["M9", 223.0, 69.0], ["M9", 223.0, 75.0], ["M9", 223.0, 81.0], ["M9", 231.0, 69.0], ["M9", 231.0, 75.0], ["M9", 231.0, 81.0],
]
