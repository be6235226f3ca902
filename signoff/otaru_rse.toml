include = "signoff/otaru_rse.limits.toml"
design = "design.json"
patience = 8

[vars]
revision = "A"

[files]
synth = "build/otaru_rse/1_synth.v"
odb = "build/otaru_rse/6_final.odb"
gds = "build/otaru_rse/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "rse_slice"
lef = "build/rse_slice/final_views/rse_slice.lef"
gds = "build/rse_slice/6_final.gds"
lib = { slow = "build/rse_slice/final_views/rse_slice_slow.lib", typical = "build/rse_slice/final_views/rse_slice_typical.lib", fast = "build/rse_slice/final_views/rse_slice_fast.lib" }
report = "build/signoff/rse_slice/report.json"

[[mode]]
name = "func"
sdc = ["flow/otaru_rse.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/otaru_rse.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flip-flops in its own domain; in shift too, where scan_en is free and the synchronizers' functional inputs are timed"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.error", "u_regs.apply_request", "u_regs.core_ack", "u_tracker.idle_q", "u_tracker.pending"]
reason = "the status bits (ingress errors, tracker idle and pending) and the two halves of the register port's apply handshake each cross through a two-flip-flop synchronizer (rse_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_format", "u_regs.shadow_key_hi", "u_regs.shadow_key_lo", "u_regs.shadow_mask"]
to = ["u_regs.staging"]
reason = "the shadow registers hold still from the apply request until its acknowledge returns, and the staging registers load them only while the synchronized request is high and the core has not yet acknowledged it"

# Scan pins, and every port in the shift mode, where the functional budgets do not apply: the tester
# drives and samples them with a 30% share of the 10 ns shift period. In func the scan pins carry no
# data, since scan_en holds every chain in capture, and they keep a tenth of the core period: the
# chains of the north row run about 450 um to the south pins, after 320 ps inside the slice.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock and reset pins have no port budget: the clocks are the references and the resets are
# asynchronous, bounded by set_max_delay. They are driven like every other pin.
[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
