include = "signoff/capbuf.limits.toml"
design = "designs/capbuf_b0.json"
# The top holds 130,000 cells over eight banks; every tool gets four times its usual time.
patience = 4

# Revision B0: the A0 sources with eco/b0_early_read.patch applied by make b0-rtl.
[vars]
bank_views = "build/bank/views"

[files]
synth = "build/b0/synth.v"
odb = "build/b0/final.odb"
gds = "build/b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/capbuf/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capbuf/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capbuf/shift.sdc"]

# MACROS
[[macro]]
name = "capbuf_bank"
lef = "$bank_views/capbuf_bank.lef"
gds = "build/bank/views/capbuf_bank.gds"
lib = { slow = "$bank_views/capbuf_bank_ss.lib", typical = "$bank_views/capbuf_bank_tt.lib", fast = "$bank_views/capbuf_bank_ff.lib" }

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after synthesis and stitched into 17 chains by location"
