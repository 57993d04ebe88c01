include = "signoff/rfp.limits.toml"
design = "designs/rfp.json"
patience = 2

[files]
synth = "build/rfp/synth.v"
odb = "build/rfp/final.odb"
gds = "build/rfp/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfp_shift.sdc"]

# The specification names func_eco, the mode of the ECO database, in its clock and port limits. This base database
# keeps the base budgets, so here the mode reads the functional constraints, and the ECO's own configuration gives
# it the ECO budgets.
[[mode]]
name = "func_eco"
sdc = ["constraints/rfp_func.sdc"]

# The chains only capture in func, where scan_out is not sampled, so the scan ports get a token budget that a lockup latch at either end of a segment still meets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func_eco"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# In func_eco the base database keeps the base row and result budgets of its func SDC.
[[timing.port]]
name = ["row_*", "res_*"]
modes = ["func_eco"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# macros
[[macro]]
name = "rfp_slice"
lef = "build/rfp_slice/rfp_slice.lef"
gds = "build/rfp_slice/final.gds"
lib = { slow = "build/rfp_slice/rfp_slice_SS.lib", typical = "build/rfp_slice/rfp_slice_TT.lib", fast = "build/rfp_slice/rfp_slice_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

# The widest register that software writes is a descriptor (bits 18:0), and every register is a word.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has write data above bit 18, and the two byte-address bits of a word access are ignored"

# scan
# The stitch rewires the slices' scan_in pins to the top's lockup latches. With scan_en at 0 no slice reads them.
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches between the top's chain segments and the slices', where the clock changes tree"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func", "func_eco"]
reason = "asynchronous assertion, released through rfp_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "the reset synchronizers are off the chains and have no bypass, so shift keeps the functional reset structure"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester drives scan_en with the 4 ns budget on each shift clock, and each clock's copy is timed to that clock's own scan flip-flops and clock gates; the copy on the other clock is cut"

# APB crossing, four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
to = ["u_apb.u_req_sync.stage1"]
reason = "APB request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack"]
to = ["u_apb.u_ack_sync.stage1"]
reason = "core acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.in_reset"]
to = ["u_apb.u_core_reset_sync.stage1"]
reason = "core reset flag, held for at least five apb_pclk periods"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_write", "u_apb.reg_addr", "u_apb.reg_wdata"]
gated_by = ["u_apb.u_req_sync.q"]
reason = "held on the APB side while the request is up, and read by the core only on the strobe behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rdata_hold"]
gated_by = ["u_apb.u_ack_sync.q"]
reason = "loaded before the acknowledge rises and read by the APB side only once the acknowledge synchronizer shows it"

# power on the bench's sustained run
[power]
workload = "test=workload,seed=1"
