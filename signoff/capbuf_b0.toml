include = ["signoff/capbuf.limits.toml", "signoff/capbuf_common.toml", "signoff/capbuf_b0_frozen.toml"]
design = "designs/capbuf_b0.json"

# Revision B0: the A0 sources with eco/b0_early_read.patch applied by make b0-rtl, patched on A0's final
# database (B0_BASE_DB, named here by a0). A run on the linked B0 netlist names it with -D stage=synth.
[vars]
bank_views = "build/bank/views"
a0 = "build/top/final.odb"
stage = "final"

[files]
synth = "build/b0/synth.v"
odb = "build/b0/$stage.odb"
gds = "build/b0/$stage.gds"

# FROZEN
# The banks, the clock tree, the placed A0 cells and the pins stay as A0 has them. The cells that the
# patch removes are listed in signoff/capbuf_b0_frozen.toml, which make b0-frozen writes.
[frozen]
start = "$a0"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the patch removes the A0 cells that the change leaves without loads"

[[goal]]
figure = "b0_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

# The except list must be the one that the patch on this A0 database wrote.
[[rebuilt]]
committed = "signoff/capbuf_b0_frozen.toml"
built = "build/b0/frozen.toml"
