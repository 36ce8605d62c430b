include = "signoff/ucid.limits.toml"
design = "design.json"

[vars]
psf_lef = "views/ucid_psf.lef"
psf_ss = "views/ucid_psf_ss.lib"
psf_tt = "views/ucid_psf_tt.lib"
psf_ff = "views/ucid_psf_ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/ucid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ucid_shift.sdc"]

[files]
synth = "build/ucid/synth/synth.v"
def = "build/ucid/place/placed.def"
gds = "build/ucid/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "ucid_psf"
lef = "$psf_lef"
gds = "build/ucid_psf/final.gds"
lib = { slow = "$psf_ss", typical = "$psf_tt", fast = "$psf_ff" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
