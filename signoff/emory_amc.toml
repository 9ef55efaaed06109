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
reason = "the shares are loaded into held registers in the main domain on the snapshot capture and stay still until the next snapshot request; the ring domain's copy takes them only on the synchronized snapshot acknowledge during a reload"

# the macro's views as the view script writes them
[[rebuilt]]
committed = "views/hbm_mc_phy.lef"
built = "build/views/hbm_mc_phy.lef"

[[rebuilt]]
committed = "views/hbm_mc_phy_*.lib"
built = "build/views/hbm_mc_phy_*.lib"

# faults that the floorplan check must catch, each planted in the placed top
# or in its flow settings
[[fault]]
name = "floorplan_outline_box"
build = "FAULT=outline_box FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/emory_amc/4_place.def FLOORPLAN_FLOW=flow/top FLOORPLAN_SDC=constraints/emory_amc_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/emory_amc/4_place.def"
command = "make -o build/flow/emory_amc/4_place.def floorplan-check-top"
says = "FAIL outline:"
needs = ["build/flow/emory_amc/4_place.def"]

[[fault]]
name = "floorplan_cell_in_notch"
build = "FAULT=cell_in_notch FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/emory_amc/4_place.def FLOORPLAN_FLOW=flow/top FLOORPLAN_SDC=constraints/emory_amc_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/emory_amc/4_place.def"
command = "make -o build/flow/emory_amc/4_place.def floorplan-check-top"
says = "FAIL notch free:"
needs = ["build/flow/emory_amc/4_place.def"]

[[fault]]
name = "floorplan_slice_turned"
build = "FAULT=slice_turned FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/emory_amc/4_place.def FLOORPLAN_FLOW=flow/top FLOORPLAN_SDC=constraints/emory_amc_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/emory_amc/4_place.def"
command = "make -o build/flow/emory_amc/4_place.def floorplan-check-top"
says = "FAIL slice orientation:"
needs = ["build/flow/emory_amc/4_place.def"]

[[fault]]
name = "floorplan_channel_wide"
build = "FAULT=channel_wide FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/emory_amc/4_place.def FLOORPLAN_FLOW=flow/top FLOORPLAN_SDC=constraints/emory_amc_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/emory_amc/4_place.def"
command = "make -o build/flow/emory_amc/4_place.def floorplan-check-top"
says = "FAIL slice channels:"
needs = ["build/flow/emory_amc/4_place.def"]

[[fault]]
name = "floorplan_macro_lifted"
build = "FAULT=macro_lifted FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/emory_amc/4_place.def FLOORPLAN_FLOW=flow/top FLOORPLAN_SDC=constraints/emory_amc_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/emory_amc/4_place.def"
command = "make -o build/flow/emory_amc/4_place.def floorplan-check-top"
says = "FAIL macro place:"
needs = ["build/flow/emory_amc/4_place.def"]

[[fault]]
name = "floorplan_link_out_of_order"
build = "FAULT=link_out_of_order FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/emory_amc/4_place.def FLOORPLAN_FLOW=flow/top FLOORPLAN_SDC=constraints/emory_amc_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/emory_amc/4_place.def"
command = "make -o build/flow/emory_amc/4_place.def floorplan-check-top"
says = "FAIL link pins:"
needs = ["build/flow/emory_amc/4_place.def"]

[[fault]]
name = "floorplan_notch_link_north"
build = "FAULT=notch_link_north FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/emory_amc/4_place.def FLOORPLAN_FLOW=flow/top FLOORPLAN_SDC=constraints/emory_amc_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/emory_amc/4_place.def"
command = "make -o build/flow/emory_amc/4_place.def floorplan-check-top"
says = "FAIL link pins:"
needs = ["build/flow/emory_amc/4_place.def"]

[[fault]]
name = "floorplan_ring_in_east"
build = "FAULT=ring_in_east FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/emory_amc/4_place.def FLOORPLAN_FLOW=flow/top FLOORPLAN_SDC=constraints/emory_amc_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/emory_amc/4_place.def"
command = "make -o build/flow/emory_amc/4_place.def floorplan-check-top"
says = "FAIL ring pins:"
needs = ["build/flow/emory_amc/4_place.def"]

[[fault]]
name = "floorplan_cell_in_keepout"
build = "FAULT=cell_in_keepout FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/emory_amc/4_place.def FLOORPLAN_FLOW=flow/top FLOORPLAN_SDC=constraints/emory_amc_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/emory_amc/4_place.def"
command = "make -o build/flow/emory_amc/4_place.def floorplan-check-top"
says = "FAIL keep-out:"
needs = ["build/flow/emory_amc/4_place.def"]

[[fault]]
name = "floorplan_routing_layer_setting"
build = "FAULT=routing_layer_setting FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/emory_amc/4_place.def FLOORPLAN_FLOW=flow/top FLOORPLAN_SDC=constraints/emory_amc_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && rm -r flow/top && mv build/checks/planted/flow flow/top"
command = "make -o build/flow/emory_amc/4_place.def floorplan-check-top"
says = "FAIL routing layers:"
needs = ["build/flow/emory_amc/4_place.def"]

# faults that the SLVT count must catch, planted in the flow's final netlists,
# which hold the same cells as the sign-off run's. A copy of the project keeps
# a sign-off run's folder without its files, so the own checks that read them
# (flat timing, clock window, IR at the macro) have no fault entry.
[[fault]]
name = "vt_mix_all_slvt"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/flow/amc_slice/final.v"
command = "python3 tests/checks/vt_mix.py amc_slice=build/flow/amc_slice/final.v emory_amc=build/flow/emory_amc/final.v"
says = "FAIL vt mix amc_slice: SLVT"
needs = ["build/flow/amc_slice/final.v", "build/flow/emory_amc/final.v"]

[[fault]]
name = "vt_mix_garbled_statement"
build = "sed -i '0,/^endmodule/s//garbled statement here;\\nendmodule/' build/flow/amc_slice/final.v"
command = "python3 tests/checks/vt_mix.py amc_slice=build/flow/amc_slice/final.v emory_amc=build/flow/emory_amc/final.v"
says = "FAIL vt mix amc_slice: could not run"

# a control output left out of reset, which the four-state start-up run must find
[[fault]]
name = "fourstate_return_valid_unreset"
build = "sed -i \"/^ *rsp_valid <= 1'b0;$/d\" rtl/amc_return_fifo.v"
command = "make fourstate TB_THREADS=1"
says = "rsp0_valid is x"
