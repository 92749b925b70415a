include = ["signoff/dpd.limits.toml", "signoff/dpd.sources.toml"]
name = "dpd_final"
design = "build/final/src/design_final.json"
patience = 3

[vars]
synth_dir = "build/final/synth"
pnr_dir = "build/final/pnr"

[files]
synth = "$synth_dir/dpd_synth.v"
def = "$pnr_dir/final.def"
gds = "$pnr_dir/final.gds"

# the final revision is laid out on the base's floorplan and power grid, so the top sees the same pins
# and outline
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top places the final revision in the base's slot, on the same pins"

# the whitening filter: the plan gives it about 8% of the base's 41,260 synthesized cells, and it came to
# 5.2%; between 4 and 12%
[[goal]]
figure = "synth_cells"
min = 42900
max = 46200

# placed cells over the core outside the macros: the base ends at 53.6% in the frozen core, and the
# filter's cells go to the band that the base leaves free in the east strip
[[goal]]
figure = "cell_utilisation_pct"
value = "100 * cell_area_um2 / (core_area_um2 - macro_area_um2)"
min = 52
max = 58

[[goal]]
figure = "ir_drop_pct"
max = 1.5

# power at the sustained window: every pair at full rate while a round correlates through the filter
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# the grid is the base's, so the base's feed points hold
[[rebuilt]]
committed = "signoff/dpd.sources.toml"
built = "$pnr_dir/dpd.sources.toml"

# hand-off views, committed under views/dpd_final
[[rebuilt]]
committed = "views/dpd_final/dpd_top.lef"
built = "build/views/dpd_final/dpd_top.lef"

[[rebuilt]]
committed = "views/dpd_final/dpd_top_*.lib"
built = "build/views/dpd_final/dpd_top_*.lib"

[[rebuilt]]
committed = "views/dpd_final/dpd_top_pins.csv"
built = "build/views/dpd_final/dpd_top_pins.csv"

[[rebuilt]]
committed = "views/dpd_final/dpd_top_scan.txt"
built = "build/views/dpd_final/dpd_top_scan.txt"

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
