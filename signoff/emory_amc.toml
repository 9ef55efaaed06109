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
