# DIGNE-ORR sign-off configuration
include = "signoff/digne_orr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/digne_orr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/digne_orr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/digne_orr_shift.sdc"]

# kit memories, with the project's own simulation models
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[power]
workload = "test=workload"
