include = "signoff/rse_slice.limits.toml"
design = "designs/rse_slice.json"
patience = 4

[vars]
revision = "B"

[files]
synth = "build/rse_slice/1_synth.v"
odb = "build/rse_slice/revision_b/6_final.odb"
gds = "build/rse_slice/revision_b/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/rse_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/rse_slice.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement; the RTL ties scan_out low"

# The slice's own budgets, derived in the specification (Floorplan, slice port budgets) from the top's
# wire lengths: inputs come from top registers and results go to the east strip.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["cfg_key[32]"]
reason = "the random word's multiplier is key bits 63:32 with bit 0 forced to 1, so key bit 32 is never read"

# Revision B lays out the netlist of RTL freeze again in a lower core. Its
# layout keeps revision A's ports, logic and pin order; pin shapes, outline,
# placement and wiring change with the core.
[frozen]
start = "build/rse_slice/6_final.odb"
keep = ["ports", "logic", "pin_order"]
