include = ["signoff/emory_amc.limits.toml", "signoff/emory_amc_bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/emory_amc/1_synth.v"
def = "build/flow/emory_amc/final.def"
gds = "build/flow/emory_amc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/emory_amc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emory_amc_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "amc_slice"
lef = "build/flow/amc_slice/views/amc_slice.lef"
gds = "build/flow/amc_slice/final.gds"
lib = { slow = "build/flow/amc_slice/views/amc_slice_ss.lib", typical = "build/flow/amc_slice/views/amc_slice_tt.lib", fast = "build/flow/amc_slice/views/amc_slice_ff.lib" }

[[macro]]
name = "hbm_mc_phy"
lef = "views/hbm_mc_phy.lef"
lib = { slow = "views/hbm_mc_phy_ss.lib", typical = "views/hbm_mc_phy_tt.lib", fast = "views/hbm_mc_phy_ff.lib" }
model = ["tb/hbm_mc_phy_model.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# clock-domain crossings of the ring node and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config.config_ack", "u_ring.u_config.main_restarted", "u_ring.u_config.ring_restart_ack", "u_ring.u_config.snapshot_ack", "u_ring.u_link.config_request", "u_ring.u_link.main_restart_ack", "u_ring.u_link.ring_restarted", "u_ring.u_link.snapshot_request"]
reason = "the request, acknowledge and restart levels of the ring node's handshakes, each taken into the other domain by its own two-flop synchronizer (u_ring.u_*_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_n"]
modes = ["func"]
reason = "the main domain's reset is asserted asynchronously and reaches only the first stage of its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_n"]
modes = ["func"]
reason = "the ring domain's reset is asserted asynchronously and reaches only the first stage of its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.config_index", "u_ring.u_link.config_value"]
to = ["u_ring.u_config.g_share[*].value"]
reason = "a configuration write's index and value are held in the ring domain from the request until its acknowledge, and the main domain loads them only on the synchronized configuration request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_snapshot.g_count[*].held"]
to = ["u_ring.u_copy.g_count[*].copy"]
reason = "the counters are copied into held registers in the main domain and stay still until the next snapshot request; the ring domain takes its copy only on the synchronized snapshot acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config.held_share"]
to = ["u_ring.u_copy.g_share[*].share"]
reason = "the shares are held in the main domain from a configuration write until its acknowledge, and the ring domain's copy is loaded only on the synchronized configuration acknowledge"
