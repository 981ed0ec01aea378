# Ascella-LL block sign-off
include = "signoff/ascella_ll.limits.toml"
design = "design.json"

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port drivers and loads of the specification
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
