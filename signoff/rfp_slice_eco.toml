include = "signoff/rfp_slice.limits.toml"
design = "designs/rfp_slice.json"

[files]
synth = "build/rfp_slice/synth.v"
odb = "build/rfp_slice/final.odb"
gds = "build/rfp_slice/final.gds"

# modes
# The revision leaves the slice's ports and budgets as they are, so its ECO mode reads the functional constraints.
[[mode]]
name = "func_eco"
sdc = ["constraints/rfp_slice_func.sdc"]

[[mode]]
name = "func"
sdc = ["constraints/rfp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfp_slice_shift.sdc"]

# The revision does not change the slice, so its database is the base's,
# held whole against the DEF that the base's final stage writes from it. The
# command refuses the database as its own start ("frozen.start is the final
# layout itself"), so the start is the same layout in the other format.
[frozen]
start = "build/rfp_slice/final.def"
keep = ["clock_tree", "outline", "pins", "pin_order"]

# Port budgets between the levels, derived in the plan under Constraints and budgets.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["req_*", "cred_pop", "rsp_*", "wr_*", "rst_n"]
modes = ["func", "func_eco"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.650]

# The chains only capture in func, where scan_out is not sampled, so the scan ports get a token budget that a lockup latch at either end of a segment still meets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func_eco"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so the RTL ties scan_out low"


# A lane's rank counts the earlier lanes of its row that go to the same bank, so the rank of lane l is at most l.
[[allow]]
what = "unread_input"
names = ["req_rank[0]", "req_rank[1]", "req_rank[2]", "req_rank[4]", "req_rank[5]", "req_rank[8]", "req_rank[11]"]
reason = "rank bits that the dispatch rule holds at 0: all of lane 0's, the upper two of lane 1's and the upper one of lanes 2 and 3"
