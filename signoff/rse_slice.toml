include = "signoff/rse_slice.limits.toml"
design = "designs/rse_slice.json"
patience = 4

[files]
synth = "build/rse_slice/1_synth.v"
odb = "build/rse_slice/6_final.odb"
gds = "build/rse_slice/6_final.gds"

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
