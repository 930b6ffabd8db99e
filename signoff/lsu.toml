include = "signoff/lsu.limits.toml"
design = "design.json"
patience = 4
# clk_l2 rises with every second rising edge of clk, and paths between them are timed as synchronous.
related_clocks = [["clk", "clk_l2"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/lsu_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsu_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift.sdc"]

# CLOCKS AND PORTS BEYOND THE SPECIFICATION'S LIMITS
# func: the stopped test clock generator still needs a clock (test_clk, and its phases at test_clk's rate), and
# signoff fails a clock or a port driver that no entry covers. shift and capture: the functional pins and both
# resets are timed against test_clk (inputs within 100 ps after its falling edge, outputs 100 ps before its
# rising edge), which the limits leave to the project.

[[timing.clock]]
name = "test_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "shift_clk_phase*"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "clk*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In func mode nothing samples the chains; the scan ports take the west pins' budgets against clk there.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "iss_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tlb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "psel"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "penable"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pwrite"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "paddr*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pwdata*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "prdata*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pready"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pslverr"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "presetn"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pclk"
modes = ["shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# POWER
# Activity is taken from the dual-load phase alone. The rest of the run mostly waits for fills, which would make
# the functional IR drop check too lenient.

[power]
workload = "test=workload"
from_ns = "dual_drain_start_ns"
to_ns = "dual_drain_end_ns"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after placement"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; they hold the last bit of the earlier segment through the low phase of its clock"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]",
         "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]",
         "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
         "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]",
         "pwdata[31]"]
reason = "the writable fields are MAINT[1:0], ERR_STATUS[0] and BIST_CTRL[0]; the other bits of a write are ignored"

[[allow]]
what = "unread_input"
names = ["l2_rsp_id[1]"]
reason = "responses name one of the two fill entries, ids 0 and 1; id 2 is the probe buffer, which takes no fill or writeback acknowledge"

# CLOCK DOMAIN CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer in each of the clk and clk_l2 domains, and held into pclk through a third"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through a two-flop synchronizer in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_ctrl_regs.ack"]
reason = "request and acknowledge of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.word_address", "u_apb.write", "u_apb.write_data"]
reason = "the APB command, address and data are held in pclk registers from the request until the acknowledge, and the clk side reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_regs.read_data"]
reason = "read data is loaded into a clk register with the acknowledge and has no reset, so it holds through rst_n until the clk side serves a new request, which it does only after the request has fallen. pclk loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb.prdata*"]
to = ["scan_out"]
modes = ["func"]
reason = "in func mode scan_out only carries the last bit of each chain and nothing samples it; the chain of group 3 can end on an APB register of pclk while the port is timed against clk"

# COVERAGE

[[coverage.exclude]]
module = "lsu_tag_ctrl"
text = ["if (way_parity_bad[4*p+w]) begin", "if (row_parity_bad[w]) begin", "if (m2_error[0]) begin",
        "end else if (m2_error[1]) begin"]
reason = "every tag row is written with even parity (tag entries, the reset walk, and the BIST backgrounds and their complements), so a parity error needs a faulty macro bit, which no input can give"

[[coverage.exclude]]
module = "lsu_ctrl_regs"
text = ["if (tag_error) begin", "end else if (error_count != 8'hFF) begin",
        "if (error_clear || !error_seen) begin"]
reason = "tag_error is raised only by a tag parity error, which needs a faulty macro bit that no input can give"
