include = "signoff/capbuf.limits.toml"
design = "design.json"

# The bank's views come from its own flow; an early run may point them at the top's own abstract.
[vars]
bank_views = "build/bank/views"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/capbuf/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capbuf/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capbuf/shift.sdc"]

# PORT BUDGETS
# The AHB reset is released synchronously by the chip, so it takes the bus budget.
[[timing.port]]
name = ["rst_fabric_n"]
input_ns = [0.0, 1.800]

# Scan ports are timed in every mode against the clock of their chain.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.500]

# The scan modes keep the functional budgets against the 10 ns tester clocks, and the tester drives the
# core reset on the core clock there.
[[timing.port]]
name = ["obs0_*", "obs1_*"]
modes = ["capture", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rdreq*"]
modes = ["capture", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rdlane*"]
modes = ["capture", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ahb_*"]
modes = ["capture", "shift"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

[[timing.port]]
name = ["rst_core_n"]
modes = ["capture", "shift"]
input_ns = [0.0, 0.500]

# MACROS
[[macro]]
name = "capbuf_bank"
lef = "$bank_views/capbuf_bank.lef"
gds = "build/bank/views/capbuf_bank.gds"
lib = { slow = "$bank_views/capbuf_bank_ss.lib", typical = "$bank_views/capbuf_bank_tt.lib", fast = "$bank_views/capbuf_bank_ff.lib" }

[[macro]]
name = "fakeram_256x128"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request*"]
reason = "the command request is a level held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_*"]
reason = "the command and status fields are held while the request is raised and taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge*"]
reason = "the acknowledge is a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_control.response*"]
reason = "the response is held while the acknowledge is raised and taken on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["request_enable*"]
reason = "the core-ready flag tells the fabric side whether the core is out of reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the two-stage reset synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after synthesis and stitched into 17 chains by location"

# OWN CHECKS
# The four-state reset check must catch a queue entry left out of the core reset.
[[fault]]
name = "fourstate_queue_reset"
patch = "tests/cases/fourstate_queue_reset.patch"
command = "bash scripts/fourstate.sh"
says = "FOURSTATE FAIL"
