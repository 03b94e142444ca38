include = ["signoff/dbf.limits.toml", "signoff/dbf_common.toml"]
design = "build/eco/src/design.json"
patience = 3

# The live-view revision is built from the frozen sources with eco/*.patch applied
# (make eco-src), and laid out by the ECO script on the base revision's final database.
[vars]
build = "build/eco/dbf"
base = "build/dbf"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["regs.stream_priority*", "sched.bound*", "sched.granted*", "sched.passed*", "sched.priority_*", "sched.waiting_before*"]
reason = "a functional ECO on the routed base revision: only the changed cones and their placement and wiring may differ, and the 25 registers of the live-view change join existing leaves of the frozen tree"

# ECO budget
[[goal]]
figure = "cells_added"
max = 250.0

# 1% of the about 36,000 instances named in the specification
[[goal]]
figure = "cells_moved"
max = 360.0
