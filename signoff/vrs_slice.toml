# vrs_slice, one of the four replicated grid slices
include = "signoff/vrs_slice.limits.toml"
design = "designs/vrs_slice.json"

[files]
synth = "build/vrs_slice/synth.v"
def = "build/vrs_slice/layout/final.def"
gds = "build/vrs_slice/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vrs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vrs_slice_shift.sdc"]

# Port budgets, derived in the specification: inputs come from registers of the top at the west pins,
# outputs go to registers in the east band, in both modes.
[[timing.port]]
name = "*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained after placement, so functional comparison holds the scan enable low"
