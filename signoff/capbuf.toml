include = ["signoff/capbuf.limits.toml", "signoff/capbuf_common.toml"]
design = "design.json"

# The bank's views come from its own flow; an early run may point them at the top's own abstract.
# A run on the routed database ahead of the ECO round names it with -D stage=routed.
[vars]
bank_views = "build/bank/views"
stage = "final"

[files]
synth = "build/top/synth.v"
odb = "build/top/$stage.odb"
gds = "build/top/$stage.gds"

# OWN CHECKS
# The four-state reset check must catch a queue entry left out of the core reset.
[[fault]]
name = "fourstate_queue_reset"
patch = "tests/cases/fourstate_queue_reset.patch"
command = "bash scripts/fourstate.sh"
says = "FOURSTATE FAIL"
