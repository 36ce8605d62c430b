# Release 1.3: revision B of release 1.2's top, laid out again from the
# synthesis of the patched sources, on release 1.1's partition. Its limits
# are the derivative's; the supply, macros, scan, crossings and allowances
# are release 1.2's configuration.
include = "signoff/ucid8b.limits.toml"
design = "designs/ucid8b.json"
patience = 2                   # a top of release 1.2's size, whose run took 36 minutes

[vars]
psf_lef = "views/ucid8/ucid8_psf.lef"
psf_ss = "views/ucid8/ucid8_psf_ss.lib"
psf_tt = "views/ucid8/ucid8_psf_tt.lib"
psf_ff = "views/ucid8/ucid8_psf_ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/ucid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ucid_shift.sdc"]

[files]
synth = "build/ucid8b/synth/synth.v"   # the patched sources, synthesized again
def = "build/ucid8b/final/final.def"
gds = "build/ucid8b/final.gds"

# SUPPLY
# The SoC feeds the block from micro-bumps of 16 um on a 25 um lattice
# centred on the block, VDD and VSS alternating like a chessboard. Each bump
# lands on the M9 straps of its rail that lie under it, at its centre and
# 6 um either side. The points below are written by 'make power-sources-ucid8'
# from the placed top.
[power]
# SOURCES (scripts/power_sources.py)
sources.VDD = [
    ["M9", 7.280, 44.710], ["M9", 7.280, 50.710], ["M9", 7.280, 56.710], ["M9", 7.280, 94.710],
    ["M9", 7.280, 100.710], ["M9", 7.280, 106.710], ["M9", 7.280, 144.710], ["M9", 7.280, 150.710],
    ["M9", 7.280, 156.710], ["M9", 18.080, 44.710], ["M9", 18.080, 50.710], ["M9", 18.080, 56.710],
    ["M9", 18.080, 94.710], ["M9", 18.080, 100.710], ["M9", 18.080, 106.710], ["M9", 18.080, 144.710],
    ["M9", 18.080, 150.710], ["M9", 18.080, 156.710], ["M9", 28.880, 19.710], ["M9", 28.880, 25.710],
    ["M9", 28.880, 31.710], ["M9", 28.880, 69.710], ["M9", 28.880, 75.710], ["M9", 28.880, 81.710],
    ["M9", 28.880, 119.710], ["M9", 28.880, 125.710], ["M9", 28.880, 131.710], ["M9", 28.880, 169.710],
    ["M9", 28.880, 175.710], ["M9", 28.880, 181.710], ["M9", 39.680, 19.710], ["M9", 39.680, 25.710],
    ["M9", 39.680, 31.710], ["M9", 39.680, 69.710], ["M9", 39.680, 75.710], ["M9", 39.680, 81.710],
    ["M9", 39.680, 119.710], ["M9", 39.680, 125.710], ["M9", 39.680, 131.710], ["M9", 39.680, 169.710],
    ["M9", 39.680, 175.710], ["M9", 39.680, 181.710], ["M9", 61.280, 44.710], ["M9", 61.280, 50.710],
    ["M9", 61.280, 56.710], ["M9", 61.280, 94.710], ["M9", 61.280, 100.710], ["M9", 61.280, 106.710],
    ["M9", 61.280, 144.710], ["M9", 61.280, 150.710], ["M9", 61.280, 156.710], ["M9", 82.880, 19.710],
    ["M9", 82.880, 25.710], ["M9", 82.880, 31.710], ["M9", 82.880, 69.710], ["M9", 82.880, 75.710],
    ["M9", 82.880, 81.710], ["M9", 82.880, 119.710], ["M9", 82.880, 125.710], ["M9", 82.880, 131.710],
    ["M9", 82.880, 169.710], ["M9", 82.880, 175.710], ["M9", 82.880, 181.710], ["M9", 104.480, 44.710],
    ["M9", 104.480, 50.710], ["M9", 104.480, 56.710], ["M9", 104.480, 94.710], ["M9", 104.480, 100.710],
    ["M9", 104.480, 106.710], ["M9", 104.480, 144.710], ["M9", 104.480, 150.710], ["M9", 104.480, 156.710],
    ["M9", 115.280, 44.710], ["M9", 115.280, 50.710], ["M9", 115.280, 56.710], ["M9", 115.280, 94.710],
    ["M9", 115.280, 100.710], ["M9", 115.280, 106.710], ["M9", 115.280, 144.710], ["M9", 115.280, 150.710],
    ["M9", 115.280, 156.710], ["M9", 136.880, 19.710], ["M9", 136.880, 25.710], ["M9", 136.880, 31.710],
    ["M9", 136.880, 69.710], ["M9", 136.880, 75.710], ["M9", 136.880, 81.710], ["M9", 136.880, 119.710],
    ["M9", 136.880, 125.710], ["M9", 136.880, 131.710], ["M9", 136.880, 169.710], ["M9", 136.880, 175.710],
    ["M9", 136.880, 181.710], ["M9", 158.480, 44.710], ["M9", 158.480, 50.710], ["M9", 158.480, 56.710],
    ["M9", 158.480, 94.710], ["M9", 158.480, 100.710], ["M9", 158.480, 106.710], ["M9", 158.480, 144.710],
    ["M9", 158.480, 150.710], ["M9", 158.480, 156.710], ["M9", 180.080, 19.710], ["M9", 180.080, 25.710],
    ["M9", 180.080, 31.710], ["M9", 180.080, 69.710], ["M9", 180.080, 75.710], ["M9", 180.080, 81.710],
    ["M9", 180.080, 119.710], ["M9", 180.080, 125.710], ["M9", 180.080, 131.710], ["M9", 180.080, 169.710],
    ["M9", 180.080, 175.710], ["M9", 180.080, 181.710], ["M9", 190.880, 19.710], ["M9", 190.880, 25.710],
    ["M9", 190.880, 31.710], ["M9", 190.880, 69.710], ["M9", 190.880, 75.710], ["M9", 190.880, 81.710],
    ["M9", 190.880, 119.710], ["M9", 190.880, 125.710], ["M9", 190.880, 131.710], ["M9", 190.880, 169.710],
    ["M9", 190.880, 175.710], ["M9", 190.880, 181.710], ["M9", 212.480, 44.710], ["M9", 212.480, 50.710],
    ["M9", 212.480, 56.710], ["M9", 212.480, 94.710], ["M9", 212.480, 100.710], ["M9", 212.480, 106.710],
    ["M9", 212.480, 144.710], ["M9", 212.480, 150.710], ["M9", 212.480, 156.710], ["M9", 234.080, 19.710],
    ["M9", 234.080, 25.710], ["M9", 234.080, 31.710], ["M9", 234.080, 69.710], ["M9", 234.080, 75.710],
    ["M9", 234.080, 81.710], ["M9", 234.080, 119.710], ["M9", 234.080, 125.710], ["M9", 234.080, 131.710],
    ["M9", 234.080, 169.710], ["M9", 234.080, 175.710], ["M9", 234.080, 181.710], ["M9", 255.680, 44.710],
    ["M9", 255.680, 50.710], ["M9", 255.680, 56.710], ["M9", 255.680, 94.710], ["M9", 255.680, 100.710],
    ["M9", 255.680, 106.710], ["M9", 255.680, 144.710], ["M9", 255.680, 150.710], ["M9", 255.680, 156.710],
    ["M9", 266.480, 44.710], ["M9", 266.480, 50.710], ["M9", 266.480, 56.710], ["M9", 266.480, 94.710],
    ["M9", 266.480, 100.710], ["M9", 266.480, 106.710], ["M9", 266.480, 144.710], ["M9", 266.480, 150.710],
    ["M9", 266.480, 156.710], ["M9", 277.280, 19.710], ["M9", 277.280, 25.710], ["M9", 277.280, 31.710],
    ["M9", 277.280, 69.710], ["M9", 277.280, 75.710], ["M9", 277.280, 81.710], ["M9", 277.280, 119.710],
    ["M9", 277.280, 125.710], ["M9", 277.280, 131.710], ["M9", 277.280, 169.710], ["M9", 277.280, 175.710],
    ["M9", 277.280, 181.710], ["M9", 288.080, 19.710], ["M9", 288.080, 25.710], ["M9", 288.080, 31.710],
    ["M9", 288.080, 69.710], ["M9", 288.080, 75.710], ["M9", 288.080, 81.710], ["M9", 288.080, 119.710],
    ["M9", 288.080, 125.710], ["M9", 288.080, 131.710], ["M9", 288.080, 169.710], ["M9", 288.080, 175.710],
    ["M9", 288.080, 181.710], ["M9", 309.680, 44.710], ["M9", 309.680, 50.710], ["M9", 309.680, 56.710],
    ["M9", 309.680, 94.710], ["M9", 309.680, 100.710], ["M9", 309.680, 106.710], ["M9", 309.680, 144.710],
    ["M9", 309.680, 150.710], ["M9", 309.680, 156.710],
]
sources.VSS = [
    ["M9", 3.680, 19.710], ["M9", 3.680, 25.710], ["M9", 3.680, 31.710], ["M9", 3.680, 69.710],
    ["M9", 3.680, 75.710], ["M9", 3.680, 81.710], ["M9", 3.680, 119.710], ["M9", 3.680, 125.710],
    ["M9", 3.680, 131.710], ["M9", 3.680, 169.710], ["M9", 3.680, 175.710], ["M9", 3.680, 181.710],
    ["M9", 14.480, 19.710], ["M9", 14.480, 25.710], ["M9", 14.480, 31.710], ["M9", 14.480, 69.710],
    ["M9", 14.480, 75.710], ["M9", 14.480, 81.710], ["M9", 14.480, 119.710], ["M9", 14.480, 125.710],
    ["M9", 14.480, 131.710], ["M9", 14.480, 169.710], ["M9", 14.480, 175.710], ["M9", 14.480, 181.710],
    ["M9", 36.080, 44.710], ["M9", 36.080, 50.710], ["M9", 36.080, 56.710], ["M9", 36.080, 94.710],
    ["M9", 36.080, 100.710], ["M9", 36.080, 106.710], ["M9", 36.080, 144.710], ["M9", 36.080, 150.710],
    ["M9", 36.080, 156.710], ["M9", 57.680, 19.710], ["M9", 57.680, 25.710], ["M9", 57.680, 31.710],
    ["M9", 57.680, 69.710], ["M9", 57.680, 75.710], ["M9", 57.680, 81.710], ["M9", 57.680, 119.710],
    ["M9", 57.680, 125.710], ["M9", 57.680, 131.710], ["M9", 57.680, 169.710], ["M9", 57.680, 175.710],
    ["M9", 57.680, 181.710], ["M9", 79.280, 44.710], ["M9", 79.280, 50.710], ["M9", 79.280, 56.710],
    ["M9", 79.280, 94.710], ["M9", 79.280, 100.710], ["M9", 79.280, 106.710], ["M9", 79.280, 144.710],
    ["M9", 79.280, 150.710], ["M9", 79.280, 156.710], ["M9", 90.080, 44.710], ["M9", 90.080, 50.710],
    ["M9", 90.080, 56.710], ["M9", 90.080, 94.710], ["M9", 90.080, 100.710], ["M9", 90.080, 106.710],
    ["M9", 90.080, 144.710], ["M9", 90.080, 150.710], ["M9", 90.080, 156.710], ["M9", 111.680, 19.710],
    ["M9", 111.680, 25.710], ["M9", 111.680, 31.710], ["M9", 111.680, 69.710], ["M9", 111.680, 75.710],
    ["M9", 111.680, 81.710], ["M9", 111.680, 119.710], ["M9", 111.680, 125.710], ["M9", 111.680, 131.710],
    ["M9", 111.680, 169.710], ["M9", 111.680, 175.710], ["M9", 111.680, 181.710], ["M9", 133.280, 44.710],
    ["M9", 133.280, 50.710], ["M9", 133.280, 56.710], ["M9", 133.280, 94.710], ["M9", 133.280, 100.710],
    ["M9", 133.280, 106.710], ["M9", 133.280, 144.710], ["M9", 133.280, 150.710], ["M9", 133.280, 156.710],
    ["M9", 154.880, 19.710], ["M9", 154.880, 25.710], ["M9", 154.880, 31.710], ["M9", 154.880, 69.710],
    ["M9", 154.880, 75.710], ["M9", 154.880, 81.710], ["M9", 154.880, 119.710], ["M9", 154.880, 125.710],
    ["M9", 154.880, 131.710], ["M9", 154.880, 169.710], ["M9", 154.880, 175.710], ["M9", 154.880, 181.710],
    ["M9", 165.680, 19.710], ["M9", 165.680, 25.710], ["M9", 165.680, 31.710], ["M9", 165.680, 69.710],
    ["M9", 165.680, 75.710], ["M9", 165.680, 81.710], ["M9", 165.680, 119.710], ["M9", 165.680, 125.710],
    ["M9", 165.680, 131.710], ["M9", 165.680, 169.710], ["M9", 165.680, 175.710], ["M9", 165.680, 181.710],
    ["M9", 187.280, 44.710], ["M9", 187.280, 50.710], ["M9", 187.280, 56.710], ["M9", 187.280, 94.710],
    ["M9", 187.280, 100.710], ["M9", 187.280, 106.710], ["M9", 187.280, 144.710], ["M9", 187.280, 150.710],
    ["M9", 187.280, 156.710], ["M9", 208.880, 19.710], ["M9", 208.880, 25.710], ["M9", 208.880, 31.710],
    ["M9", 208.880, 69.710], ["M9", 208.880, 75.710], ["M9", 208.880, 81.710], ["M9", 208.880, 119.710],
    ["M9", 208.880, 125.710], ["M9", 208.880, 131.710], ["M9", 208.880, 169.710], ["M9", 208.880, 175.710],
    ["M9", 208.880, 181.710], ["M9", 230.480, 44.710], ["M9", 230.480, 50.710], ["M9", 230.480, 56.710],
    ["M9", 230.480, 94.710], ["M9", 230.480, 100.710], ["M9", 230.480, 106.710], ["M9", 230.480, 144.710],
    ["M9", 230.480, 150.710], ["M9", 230.480, 156.710], ["M9", 241.280, 44.710], ["M9", 241.280, 50.710],
    ["M9", 241.280, 56.710], ["M9", 241.280, 94.710], ["M9", 241.280, 100.710], ["M9", 241.280, 106.710],
    ["M9", 241.280, 144.710], ["M9", 241.280, 150.710], ["M9", 241.280, 156.710], ["M9", 262.880, 19.710],
    ["M9", 262.880, 25.710], ["M9", 262.880, 31.710], ["M9", 262.880, 69.710], ["M9", 262.880, 75.710],
    ["M9", 262.880, 81.710], ["M9", 262.880, 119.710], ["M9", 262.880, 125.710], ["M9", 262.880, 131.710],
    ["M9", 262.880, 169.710], ["M9", 262.880, 175.710], ["M9", 262.880, 181.710], ["M9", 284.480, 44.710],
    ["M9", 284.480, 50.710], ["M9", 284.480, 56.710], ["M9", 284.480, 94.710], ["M9", 284.480, 100.710],
    ["M9", 284.480, 106.710], ["M9", 284.480, 144.710], ["M9", 284.480, 150.710], ["M9", 284.480, 156.710],
    ["M9", 306.080, 19.710], ["M9", 306.080, 25.710], ["M9", 306.080, 31.710], ["M9", 306.080, 69.710],
    ["M9", 306.080, 75.710], ["M9", 306.080, 81.710], ["M9", 306.080, 119.710], ["M9", 306.080, 125.710],
    ["M9", 306.080, 131.710], ["M9", 306.080, 169.710], ["M9", 306.080, 175.710], ["M9", 306.080, 181.710],
    ["M9", 316.880, 19.710], ["M9", 316.880, 25.710], ["M9", 316.880, 31.710], ["M9", 316.880, 69.710],
    ["M9", 316.880, 75.710], ["M9", 316.880, 81.710], ["M9", 316.880, 119.710], ["M9", 316.880, 125.710],
    ["M9", 316.880, 131.710], ["M9", 316.880, 169.710], ["M9", 316.880, 175.710], ["M9", 316.880, 181.710],
]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "ucid8_psf"
lef = "$psf_lef"
gds = "build/ucid8_psf/final.gds"
lib = { slow = "$psf_ss", typical = "$psf_tt", fast = "$psf_ff" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
# Register writes and status cross by toggle handshakes. Each request and
# acknowledge level, the core's load flag and the APB side's synchronized
# reset pass a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_regs.image_req", "u_apb.u_core.image_ack", "u_apb.u_core.cfg_valid",
        "u_apb.u_core.status_req", "u_apb.u_regs.status_ack", "u_apb.u_apb_rst.stage2"]
to = ["u_apb.u_sync_image_req.stage1", "u_apb.u_sync_image_ack.stage1", "u_apb.u_sync_core_loaded.stage1",
      "u_apb.u_sync_status_req.stage1", "u_apb.u_sync_status_ack.stage1", "u_apb.u_sync_apb_rst.stage1"]
reason = "toggle handshake levels and the APB reset, each through its own ucid_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.image_data"]
to = ["u_apb.u_core.cfg_dtx_en", "u_apb.u_core.cfg_dtx_off", "u_apb.u_core.cfg_enable", "u_apb.u_core.cfg_thresh"]
reason = "register image held while its request is up, taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core.status_data"]
to = ["u_apb.u_regs.busy_copy", "u_apb.u_regs.counter_copy", "u_apb.u_regs.ready_copy"]
reason = "status word held while its request is up, taken under the synchronized request"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n", "core_rst_n"]
to = ["u_apb.u_apb_rst.stage1", "u_core_rst.stage1"]
modes = ["func"]
reason = "each reset pin enters its own ucid_reset_sync"


# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are 32-bit words at byte addresses, and none takes more than 17 bits of write data"

[[allow]]
what = "unread_input"
names = ["s_desc_tdata[11]", "s_desc_tdata[12]", "s_desc_tdata[13]", "s_desc_tdata[14]", "s_desc_tdata[15]",
         "s_desc_tdata[27]", "s_desc_tdata[28]", "s_desc_tdata[29]", "s_desc_tdata[30]", "s_desc_tdata[31]",
         "s_desc_tdata[46]", "s_desc_tdata[47]"]
reason = "descriptor fields that the interface note marks as ignored"

# AREA RECOVERY
# Release 1.2's top cells took 11,783 um2 (its sign-off at d9f3294);
# revision B recovers at least 383 um2 of it.
[[goal]]
figure = "cell_area_um2"
max = 11400
