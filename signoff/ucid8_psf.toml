include = "signoff/ucid8_psf.limits.toml"
design = "designs/ucid8_psf.json"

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
synth = "build/ucid8_psf/synth/synth.v"
def = "build/ucid8_psf/final/final.def"
gds = "build/ucid8_psf/final.gds"

# SUPPLY
# The top's M9 straps land on the partition's M8 supply pins where they
# cross them, and nowhere else.
[power]
# The points below are written by 'make power-sources-ucid8' from the placed top.
# SOURCES (scripts/power_sources.py)
sources.VDD = [
    ["M8", 4.688, 8.480], ["M8", 4.688, 19.280], ["M8", 4.688, 30.080], ["M8", 4.688, 40.880],
    ["M8", 4.688, 51.680], ["M8", 15.488, 8.480], ["M8", 15.488, 19.280], ["M8", 15.488, 30.080],
    ["M8", 15.488, 40.880], ["M8", 15.488, 51.680], ["M8", 26.288, 8.480], ["M8", 26.288, 19.280],
    ["M8", 26.288, 30.080], ["M8", 26.288, 40.880], ["M8", 26.288, 51.680], ["M8", 37.088, 8.480],
    ["M8", 37.088, 19.280], ["M8", 37.088, 30.080], ["M8", 37.088, 40.880], ["M8", 37.088, 51.680],
    ["M8", 47.888, 8.480], ["M8", 47.888, 19.280], ["M8", 47.888, 30.080], ["M8", 47.888, 40.880],
    ["M8", 47.888, 51.680], ["M8", 58.688, 8.480], ["M8", 58.688, 19.280], ["M8", 58.688, 30.080],
    ["M8", 58.688, 40.880], ["M8", 58.688, 51.680], ["M8", 69.488, 8.480], ["M8", 69.488, 19.280],
    ["M8", 69.488, 30.080], ["M8", 69.488, 40.880], ["M8", 69.488, 51.680], ["M8", 80.288, 8.480],
    ["M8", 80.288, 19.280], ["M8", 80.288, 30.080], ["M8", 80.288, 40.880], ["M8", 80.288, 51.680],
    ["M8", 91.088, 8.480], ["M8", 91.088, 19.280], ["M8", 91.088, 30.080], ["M8", 91.088, 40.880],
    ["M8", 91.088, 51.680], ["M8", 101.888, 8.480], ["M8", 101.888, 19.280], ["M8", 101.888, 30.080],
    ["M8", 101.888, 40.880], ["M8", 101.888, 51.680], ["M8", 112.688, 8.480], ["M8", 112.688, 19.280],
    ["M8", 112.688, 30.080], ["M8", 112.688, 40.880], ["M8", 112.688, 51.680],
]
sources.VSS = [
    ["M8", 1.088, 3.080], ["M8", 1.088, 13.880], ["M8", 1.088, 24.680], ["M8", 1.088, 35.480],
    ["M8", 1.088, 46.280], ["M8", 11.888, 3.080], ["M8", 11.888, 13.880], ["M8", 11.888, 24.680],
    ["M8", 11.888, 35.480], ["M8", 11.888, 46.280], ["M8", 22.688, 3.080], ["M8", 22.688, 13.880],
    ["M8", 22.688, 24.680], ["M8", 22.688, 35.480], ["M8", 22.688, 46.280], ["M8", 33.488, 3.080],
    ["M8", 33.488, 13.880], ["M8", 33.488, 24.680], ["M8", 33.488, 35.480], ["M8", 33.488, 46.280],
    ["M8", 44.288, 3.080], ["M8", 44.288, 13.880], ["M8", 44.288, 24.680], ["M8", 44.288, 35.480],
    ["M8", 44.288, 46.280], ["M8", 55.088, 3.080], ["M8", 55.088, 13.880], ["M8", 55.088, 24.680],
    ["M8", 55.088, 35.480], ["M8", 55.088, 46.280], ["M8", 65.888, 3.080], ["M8", 65.888, 13.880],
    ["M8", 65.888, 24.680], ["M8", 65.888, 35.480], ["M8", 65.888, 46.280], ["M8", 76.688, 3.080],
    ["M8", 76.688, 13.880], ["M8", 76.688, 24.680], ["M8", 76.688, 35.480], ["M8", 76.688, 46.280],
    ["M8", 87.488, 3.080], ["M8", 87.488, 13.880], ["M8", 87.488, 24.680], ["M8", 87.488, 35.480],
    ["M8", 87.488, 46.280], ["M8", 98.288, 3.080], ["M8", 98.288, 13.880], ["M8", 98.288, 24.680],
    ["M8", 98.288, 35.480], ["M8", 98.288, 46.280], ["M8", 109.088, 3.080], ["M8", 109.088, 13.880],
    ["M8", 109.088, 24.680], ["M8", 109.088, 35.480], ["M8", 109.088, 46.280],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[rebuilt]]
committed = "views/ucid8/ucid8_psf.lef"
built = "build/ucid8_psf/views/ucid8_psf.lef"

[[rebuilt]]
committed = "views/ucid8/ucid8_psf_*.lib"
built = "build/ucid8_psf/views/ucid8_psf_*.lib"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate or reset bypass for the test mode to drive"
