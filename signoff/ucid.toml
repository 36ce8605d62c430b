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
def = "build/ucid/final/final.def"
gds = "build/ucid/final.gds"

# SUPPLY
# The SoC feeds the block from micro-bumps of 16 um on a 25 um lattice
# centred on the block, VDD and VSS alternating like a chessboard. Each bump
# lands on the M9 straps of its rail that lie under it, at its centre and
# 6 um either side.
[power]
sources.VDD = [
    ["M9", 20.280, 22.030], ["M9", 20.280, 28.030], ["M9", 20.280, 34.030], ["M9", 31.080, 22.030],
    ["M9", 31.080, 28.030], ["M9", 31.080, 34.030], ["M9", 20.280, 72.030], ["M9", 20.280, 78.030],
    ["M9", 20.280, 84.030], ["M9", 31.080, 72.030], ["M9", 31.080, 78.030], ["M9", 31.080, 84.030],
    ["M9", 20.280, 122.030], ["M9", 20.280, 128.030], ["M9", 20.280, 134.030], ["M9", 31.080, 122.030],
    ["M9", 31.080, 128.030], ["M9", 31.080, 134.030], ["M9", 41.880, 47.030], ["M9", 41.880, 53.030],
    ["M9", 41.880, 59.030], ["M9", 52.680, 47.030], ["M9", 52.680, 53.030], ["M9", 52.680, 59.030],
    ["M9", 41.880, 97.030], ["M9", 41.880, 103.030], ["M9", 41.880, 109.030], ["M9", 52.680, 97.030],
    ["M9", 52.680, 103.030], ["M9", 52.680, 109.030], ["M9", 74.280, 22.030], ["M9", 74.280, 28.030],
    ["M9", 74.280, 34.030], ["M9", 74.280, 72.030], ["M9", 74.280, 78.030], ["M9", 74.280, 84.030],
    ["M9", 74.280, 122.030], ["M9", 74.280, 128.030], ["M9", 74.280, 134.030], ["M9", 95.880, 47.030],
    ["M9", 95.880, 53.030], ["M9", 95.880, 59.030], ["M9", 106.680, 47.030], ["M9", 106.680, 53.030],
    ["M9", 106.680, 59.030], ["M9", 95.880, 97.030], ["M9", 95.880, 103.030], ["M9", 95.880, 109.030],
    ["M9", 106.680, 97.030], ["M9", 106.680, 103.030], ["M9", 106.680, 109.030], ["M9", 117.480, 22.030],
    ["M9", 117.480, 28.030], ["M9", 117.480, 34.030], ["M9", 128.280, 22.030], ["M9", 128.280, 28.030],
    ["M9", 128.280, 34.030], ["M9", 117.480, 72.030], ["M9", 117.480, 78.030], ["M9", 117.480, 84.030],
    ["M9", 128.280, 72.030], ["M9", 128.280, 78.030], ["M9", 128.280, 84.030], ["M9", 117.480, 122.030],
    ["M9", 117.480, 128.030], ["M9", 117.480, 134.030], ["M9", 128.280, 122.030], ["M9", 128.280, 128.030],
    ["M9", 128.280, 134.030], ["M9", 149.880, 47.030], ["M9", 149.880, 53.030], ["M9", 149.880, 59.030],
    ["M9", 149.880, 97.030], ["M9", 149.880, 103.030], ["M9", 149.880, 109.030], ["M9", 171.480, 22.030],
    ["M9", 171.480, 28.030], ["M9", 171.480, 34.030], ["M9", 171.480, 72.030], ["M9", 171.480, 78.030],
    ["M9", 171.480, 84.030], ["M9", 171.480, 122.030], ["M9", 171.480, 128.030], ["M9", 171.480, 134.030],
    ["M9", 193.080, 47.030], ["M9", 193.080, 53.030], ["M9", 193.080, 59.030], ["M9", 203.880, 47.030],
    ["M9", 203.880, 53.030], ["M9", 203.880, 59.030], ["M9", 193.080, 97.030], ["M9", 193.080, 103.030],
    ["M9", 193.080, 109.030], ["M9", 203.880, 97.030], ["M9", 203.880, 103.030], ["M9", 203.880, 109.030],
    ["M9", 225.480, 22.030], ["M9", 225.480, 28.030], ["M9", 225.480, 34.030], ["M9", 225.480, 72.030],
    ["M9", 225.480, 78.030], ["M9", 225.480, 84.030], ["M9", 225.480, 122.030], ["M9", 225.480, 128.030],
    ["M9", 225.480, 134.030],
]
sources.VSS = [
    ["M9", 25.680, 47.030], ["M9", 25.680, 53.030], ["M9", 25.680, 59.030], ["M9", 25.680, 97.030],
    ["M9", 25.680, 103.030], ["M9", 25.680, 109.030], ["M9", 47.280, 22.030], ["M9", 47.280, 28.030],
    ["M9", 47.280, 34.030], ["M9", 47.280, 72.030], ["M9", 47.280, 78.030], ["M9", 47.280, 84.030],
    ["M9", 47.280, 122.030], ["M9", 47.280, 128.030], ["M9", 47.280, 134.030], ["M9", 68.880, 47.030],
    ["M9", 68.880, 53.030], ["M9", 68.880, 59.030], ["M9", 79.680, 47.030], ["M9", 79.680, 53.030],
    ["M9", 79.680, 59.030], ["M9", 68.880, 97.030], ["M9", 68.880, 103.030], ["M9", 68.880, 109.030],
    ["M9", 79.680, 97.030], ["M9", 79.680, 103.030], ["M9", 79.680, 109.030], ["M9", 101.280, 22.030],
    ["M9", 101.280, 28.030], ["M9", 101.280, 34.030], ["M9", 101.280, 72.030], ["M9", 101.280, 78.030],
    ["M9", 101.280, 84.030], ["M9", 101.280, 122.030], ["M9", 101.280, 128.030], ["M9", 101.280, 134.030],
    ["M9", 122.880, 47.030], ["M9", 122.880, 53.030], ["M9", 122.880, 59.030], ["M9", 122.880, 97.030],
    ["M9", 122.880, 103.030], ["M9", 122.880, 109.030], ["M9", 144.480, 22.030], ["M9", 144.480, 28.030],
    ["M9", 144.480, 34.030], ["M9", 155.280, 22.030], ["M9", 155.280, 28.030], ["M9", 155.280, 34.030],
    ["M9", 144.480, 72.030], ["M9", 144.480, 78.030], ["M9", 144.480, 84.030], ["M9", 155.280, 72.030],
    ["M9", 155.280, 78.030], ["M9", 155.280, 84.030], ["M9", 144.480, 122.030], ["M9", 144.480, 128.030],
    ["M9", 144.480, 134.030], ["M9", 155.280, 122.030], ["M9", 155.280, 128.030], ["M9", 155.280, 134.030],
    ["M9", 166.080, 47.030], ["M9", 166.080, 53.030], ["M9", 166.080, 59.030], ["M9", 176.880, 47.030],
    ["M9", 176.880, 53.030], ["M9", 176.880, 59.030], ["M9", 166.080, 97.030], ["M9", 166.080, 103.030],
    ["M9", 166.080, 109.030], ["M9", 176.880, 97.030], ["M9", 176.880, 103.030], ["M9", 176.880, 109.030],
    ["M9", 198.480, 22.030], ["M9", 198.480, 28.030], ["M9", 198.480, 34.030], ["M9", 198.480, 72.030],
    ["M9", 198.480, 78.030], ["M9", 198.480, 84.030], ["M9", 198.480, 122.030], ["M9", 198.480, 128.030],
    ["M9", 198.480, 134.030], ["M9", 220.080, 47.030], ["M9", 220.080, 53.030], ["M9", 220.080, 59.030],
    ["M9", 230.880, 47.030], ["M9", 230.880, 53.030], ["M9", 230.880, 59.030], ["M9", 220.080, 97.030],
    ["M9", 220.080, 103.030], ["M9", 220.080, 109.030], ["M9", 230.880, 97.030], ["M9", 230.880, 103.030],
    ["M9", 230.880, 109.030],
]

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
to = ["u_apb.u_core.cfg_dtx_en", "u_apb.u_core.cfg_enable", "u_apb.u_core.cfg_thresh"]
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
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are 32-bit words at byte addresses, and none takes more than 16 bits of write data"

[[allow]]
what = "unread_input"
names = ["s_desc_tdata[11]", "s_desc_tdata[12]", "s_desc_tdata[13]", "s_desc_tdata[14]", "s_desc_tdata[15]",
         "s_desc_tdata[27]", "s_desc_tdata[28]", "s_desc_tdata[29]", "s_desc_tdata[30]", "s_desc_tdata[31]",
         "s_desc_tdata[46]", "s_desc_tdata[47]"]
reason = "descriptor fields that the interface note marks as ignored"
