include = "signoff/dbf.limits.toml"
design = "design.json"
patience = 3

# The flow's build folder; a working run elsewhere names its own with -D build=...
[vars]
build = "build/dbf"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs
# The flow's LEF copies give each input pin a gate area for the antenna check.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM views limit these pins to a 0.04 ns transition, which no kit cell meets at any corner; they are held to the SDC's 1.5 ns"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the two-flop synchroniser of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronisers are bypassed and the tester holds the reset pins steady through shift"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan, and the chains are stitched by location after global placement"

# power
# Each met5 strap end on the west and east die edges is a pin of its net, so
# sign-off feeds the grid there, where the chip's grid joins it.
[power]
mode = "func"
