include = "signoff/ucid_psf.limits.toml"
design = "designs/ucid_psf.json"

[[mode]]
name = "func"
sdc = ["constraints/ucid_psf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ucid_psf_shift.sdc"]

# PORTS
# The partition's own budgets. The path units' processors lie between the
# window outputs and the result inputs, so the results are registered close
# to the pins.
[[timing.port]]
name = ["unit_result*"]
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/ucid_psf/synth/synth.v"
def = "build/ucid_psf/place/placed.def"
gds = "build/ucid_psf/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[rebuilt]]
committed = "views/ucid_psf.lef"
built = "build/ucid_psf/views/ucid_psf.lef"

[[rebuilt]]
committed = "views/ucid_psf_*.lib"
built = "build/ucid_psf/views/ucid_psf_*.lib"
