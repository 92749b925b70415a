include = ["signoff/dpd.limits.toml", "signoff/dpd.sources.toml"]
name = "dpd_metal1"
design = "build/metal1/src/design_metal1.json"
patience = 3

[vars]
synth_dir = "build/metal1/synth"
pnr_dir = "build/metal1/pnr"

[files]
synth = "$synth_dir/dpd_synth.v"
def = "$pnr_dir/final.def"
gds = "$pnr_dir/final.gds"

# a metal-only change of the base's routed layout: the spare cells are rewired in place, and the ECO's wires
# and vias lie on M1 to M5 and V1 to V4, so the masks from V5 up are the base's
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal fix reuses the base's base layers and every mask above the ones it reroutes, and the top swaps it into the base's slot on the same pins"

# the ECO adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets whose pins the ECO changes: 3 CAUSE data nets, the COMMIT net and its new complement, 5 new nets
# of the CAUSE registers (1 before the AO22, 2 before each NAND2 and INV pair), the ID bit's data net and its
# 2 inputs, and the kit's tie (runs/signoff-abort.rst)
[[goal]]
figure = "nets_rerouted"
max = 14

[[goal]]
figure = "ir_drop_pct"
max = 1.5

# power at the sustained window: every pair at full rate while a round correlates
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# the grid is the base's, so the base's feed points hold
[[rebuilt]]
committed = "signoff/dpd.sources.toml"
built = "$pnr_dir/dpd.sources.toml"

# hand-off views, committed under views/dpd_metal1
[[rebuilt]]
committed = "views/dpd_metal1/dpd_top.lef"
built = "build/views/dpd_metal1/dpd_top.lef"

[[rebuilt]]
committed = "views/dpd_metal1/dpd_top_*.lib"
built = "build/views/dpd_metal1/dpd_top_*.lib"

[[rebuilt]]
committed = "views/dpd_metal1/dpd_top_pins.csv"
built = "build/views/dpd_metal1/dpd_top_pins.csv"

[[rebuilt]]
committed = "views/dpd_metal1/dpd_top_scan.txt"
built = "build/views/dpd_metal1/dpd_top_scan.txt"

[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# scan ports in functional mode: the specification budgets them only in
# scan shift, so these entries follow the func SDC
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# aborts in UPDATE of pairs 1 to 3 of each kind, with every table held to a prefix of its own updates
[[extra_bench]]
top = "dpd_abort_tb"
files = ["tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeram7_256x32.sv", "tb/dpd_abort_tb.sv"]
plusargs = ["+test=frz", "+test=abort", "+test=limit"]

[[mutants.keep]]
module = "dpd_regs"
reason = "tool: the mutant run flattens the design through the slang reader, which writes the shadow bank's write coefficients[10*index +: 10] as an 80-bit select that starts below bit 0; Verilator evaluates such a partly out-of-range select wrongly and loses every write to coefficients 1 and up, with no mutant on (make verilator-case shows it in a small case); the module passes as written, and make regs-faults, 24 faults planted in it as written and run in the simulator, stands in"

[[coverage.exclude]]
module = "dpd_regs"
text = ["end else if (table_address_write) begin", "end else if (capture_address_write) begin", "end else if (apb_write) begin"]
reason = "each gate enable is the OR of its register's branch conditions and reset, so the hold arm is reached only when scan_en opens the gate"

[[coverage.exclude]]
module = "dpd_seq"
text = ["default: begin"]
reason = "state code 7 is never entered: reset gives IDLE and every next state is a listed code"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle", "u_regs.abort_toggle", "u_regs.done_toggle", "u_regs.resp_toggle"]
reason = "request, answer and interrupt event toggles of the APB bridge, each into a two-flop dpd_sync"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.second_stage", "u_pclk_reset_sync.second_stage"]
reason = "each domain's synchronized reset is synchronized again into the other domain for the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_strobe", "u_apb.req_address"]
to = ["u_regs.write", "u_regs.wdata", "u_regs.strobe", "u_regs.address"]
reason = "held in pclk registers while the request toggle crosses; the clk bank's clock gate follows the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_error", "u_regs.resp_rdata"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "held in clk registers while the answer toggle crosses; the pclk registers load only once the synchronized toggle has changed"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the interface ignores the byte offset of the address and the protection bits"
