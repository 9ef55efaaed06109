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
