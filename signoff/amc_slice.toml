include = "signoff/amc_slice.limits.toml"
design = "designs/amc_slice.json"
patience = 2

[files]
synth = "build/flow/amc_slice/1_synth.v"
def = "build/flow/amc_slice/final.def"
gds = "build/flow/amc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amc_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[32]", "req_addr[33]", "req_addr[64]", "req_addr[65]", "req_addr[96]", "req_addr[97]", "req_addr[128]", "req_addr[129]", "req_addr[160]", "req_addr[161]", "req_addr[192]", "req_addr[193]", "req_addr[224]", "req_addr[225]"]
reason = "bits [1:0] of each lane address select a byte within the word, which the specification ignores"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# port budgets of the partition, derived from the top's budgets and wiring in the plan
[[timing.port]]
name = ["req*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["bst_want*", "bst_grant", "ret_credit", "evt_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["bst_valid", "bst_write", "bst_addr*", "bst_data*", "bst_mask*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["ret_valid", "ret_data*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.8]

# in shift the link and scan pins take the top's 40% of the shift period plus
# the top wiring, and the spine pins keep their functional budgets
[[timing.port]]
name = ["req*", "rsp*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["bst_want*", "bst_grant", "ret_credit", "evt_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["bst_valid", "bst_write", "bst_addr*", "bst_data*", "bst_mask*"]
modes = ["shift"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["ret_valid", "ret_data*"]
modes = ["shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# faults that the floorplan and scan check must catch, each planted in the
# placed slice or in its flow settings
[[fault]]
name = "floorplan_link_pin_south"
build = "FAULT=link_pin_south FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL pin sides:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_link_pin_west"
build = "FAULT=link_pin_west FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL pin sides:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_spine_pin_north"
build = "FAULT=spine_pin_north FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL pin sides:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_memory_rotated"
build = "FAULT=memory_rotated FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL memory orientation:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_cell_in_keepout"
build = "FAULT=cell_in_keepout FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL keep-out:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_chain_cut"
build = "FAULT=chain_cut FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL scan chains:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_chains_unbalanced"
build = "FAULT=chains_unbalanced FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL chain balance:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_chain_outputs_swapped"
build = "FAULT=chain_outputs_swapped FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL scan chains:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_non_scan_flop"
build = "FAULT=non_scan_flop FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL scan coverage:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_scan_enable_open"
build = "FAULT=scan_enable_open FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL scan enable:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_chain_end_synchronizer"
build = "FAULT=chain_end_synchronizer FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && mv build/checks/planted/4_place.def build/flow/amc_slice/4_place.def && cat build/checks/planted/bounded.sdc >> constraints/amc_slice_flow.sdc"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL chain ends:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_utilization_setting"
build = "FAULT=utilization_setting FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && rm -r flow/slice && mv build/checks/planted/flow flow/slice"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL utilization:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_routing_layer_setting"
build = "FAULT=routing_layer_setting FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && rm -r flow/slice && mv build/checks/planted/flow flow/slice"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL routing layers:"
needs = ["build/flow/amc_slice/4_place.def"]

[[fault]]
name = "floorplan_routing_layer_script"
build = "FAULT=routing_layer_script FAULT_DIR=build/checks/planted FLOORPLAN_DEF=build/flow/amc_slice/4_place.def FLOORPLAN_FLOW=flow/slice FLOORPLAN_SDC=constraints/amc_slice_flow.sdc openroad -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl && rm -r flow/slice && mv build/checks/planted/flow flow/slice"
command = "make -o build/flow/amc_slice/4_place.def ci-floorplan-check"
says = "FAIL routing layers:"
needs = ["build/flow/amc_slice/4_place.def"]

# faults that stop continuous integration; each redoes synthesis and
# placement of the slice
[[fault]]
name = "ci_unconstrained_endpoint"
build = "sed -i 's/get_ports {bst_valid bst_write/get_ports {bst_write/' constraints/amc_slice_spine.sdc"
command = "make ci-slice"
says = "unconstrained_endpoints_faults"
needs = ["build/flow/amc_slice/1_synth.v", "build/flow/amc_slice/2_floorplan.def", "build/flow/amc_slice/2_floorplan.odb", "build/flow/amc_slice/3_scan.def", "build/flow/amc_slice/3_scan.odb", "build/flow/amc_slice/4_place.def", "build/flow/amc_slice/4_place.odb", "build/flow/amc_slice/4_place.v"]
release = true

[[fault]]
name = "ci_constraint_matching_nothing"
build = "echo 'set_load 4 [get_ports {rsp_valid rsp_vaild}]' >> constraints/amc_slice_func.sdc"
command = "make ci-slice"
says = "constraint_misses_faults"
release = true

[[fault]]
name = "ci_illegal_macro"
build = "sed -i 's/^set memory_gap .*/set memory_gap -4.0/' flow/slice/config.tcl && sed -i 's/-orientation MY -exact$/-orientation MY -exact -allow_overlap/' flow/slice/floorplan.tcl"
command = "make ci-slice"
says = "macro_faults"
release = true

[[fault]]
name = "ci_unconnected_supply"
build = "sed -i '/^add_pdn_connect -grid memory -layers {M4 M5}$/d' flow/slice/floorplan.tcl"
command = "make ci-slice"
says = "supply_faults"
release = true

# a gate of the placed netlist changed, which the equivalence proof must find
[[fault]]
name = "equiv_gate_changed"
build = "sed -i '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' build/flow/amc_slice/4_place.v"
command = "make equiv-slice"
says = "NOT-EQUIVALENT"
needs = ["build/flow/amc_slice/1_synth.stages/*"]
release = true
