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
def = "build/ucid_psf/final/final.def"
gds = "build/ucid_psf/final.gds"

# SUPPLY
# The top's M9 straps land on the partition's M8 supply pins where they
# cross them, and nowhere else.
[power]
sources.VDD = [
    ["M8", 5.592, 8.480], ["M8", 16.392, 8.480], ["M8", 27.192, 8.480],
    ["M8", 37.992, 8.480], ["M8", 48.792, 8.480], ["M8", 59.592, 8.480],
    ["M8", 5.592, 19.280], ["M8", 16.392, 19.280], ["M8", 27.192, 19.280],
    ["M8", 37.992, 19.280], ["M8", 48.792, 19.280], ["M8", 59.592, 19.280],
    ["M8", 5.592, 30.080], ["M8", 16.392, 30.080], ["M8", 27.192, 30.080],
    ["M8", 37.992, 30.080], ["M8", 48.792, 30.080], ["M8", 59.592, 30.080],
]
sources.VSS = [
    ["M8", 10.992, 3.080], ["M8", 21.792, 3.080], ["M8", 32.592, 3.080],
    ["M8", 43.392, 3.080], ["M8", 54.192, 3.080], ["M8", 64.992, 3.080],
    ["M8", 10.992, 13.880], ["M8", 21.792, 13.880], ["M8", 32.592, 13.880],
    ["M8", 43.392, 13.880], ["M8", 54.192, 13.880], ["M8", 64.992, 13.880],
    ["M8", 10.992, 24.680], ["M8", 21.792, 24.680], ["M8", 32.592, 24.680],
    ["M8", 43.392, 24.680], ["M8", 54.192, 24.680], ["M8", 64.992, 24.680],
]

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

[[allow]]
what = "unread_input"
names = ["map_parent[2]", "map_parent[5]", "map_parent[8]", "map_parent[11]", "view_select[2]", "test_mode"]
reason = "with four paths a parent index and the view select need two of their three bits, and the partition has no clock gate or reset bypass for the test mode to drive"
