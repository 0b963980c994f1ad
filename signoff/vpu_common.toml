# Modes, port budgets, macros, scan, crossings and structure, shared by the
# block's sign-off configurations

# Modes, at the core period that the including configuration sets
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { VPU_CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { VPU_CLK_PERIOD = "$clk_period" }

# Ports that the specification gives no budget: hresetn, released on an hclk
# edge, takes the AHB inputs' budget, and the scan ports a fifth of their
# clock's period. In shift every port keeps its functional budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["pix_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ahb_*", "irq", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clocks and the core reset carry no budget
[[timing.port]]
name = ["clk", "hclk", "rst_n"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Macros
# The kit ships an empty stub for the firmware and scaling macro and a model
# with other ports for the bank macro. The local store's kit model would do,
# but we name ours so that the bench and the netlists read the same one.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Bench
# The bench is built for revision 3. The design file holds twelve runs, as
# many as sign-off takes there. The runs below count for the mutants and
# coverage, not at a release: AHB transfers that race the staging writes, the STATUS copy and the AHB reset;
# each thread in turn jumping across lines while the other three keep the
# firmware memory busy; one thread sending from every bundle of a long
# straight run while three others keep the firmware memory busy, once as it
# is and once with waits at the last bundles of lines; and transforms of
# 8-bit residual and full-range blocks.
[[extra_bench]]
top = "vpu_tb"
files = ["tb/models/asap7_cells.v", "tb/models/fakeram7_64x256.v", "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_64x64.v", "tb/vpu_tb.sv"]
defines = ["VPU_REVISION=3"]
plusargs = ["+test=ahb_races +revision=3", "+test=fetch_lines", "+test=fetch_straight", "+test=fetch_wait", "+test=transform_range"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan, and the chains are stitched by location after a first global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage reset synchroniser"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n released while it shifts, and the shift SDC holds it by case analysis"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*.stage1*"]
reason = "every request, acknowledge and status level between clk and hclk enters a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.*", "u_cdc.*"]
reason = "command data from the AHB staging and launch registers, and state and halt event data held in cdc, stay stable until the synchronised request or acknowledge that reads them"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_hclk"]
reason = "lockup latch between the hclk registers and the clk registers of scan chain 0"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "AHB-Lite inputs that the subordinate accepts and ignores, since every burst is taken as single transfers"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "only the ID register drives read data bits 31 to 24, and these bits of its value 0x565055xx are 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the subordinate tells a transfer (NONSEQ or SEQ) from IDLE or BUSY by bit 1 alone, and takes SEQ like NONSEQ"
