include = ["signoff/elvan_d2d.limits.toml", "signoff/elvan_d2d.power.toml"]
design = "design.json"

# The cfg_clk divider sits outside the block, in phase with core_clk, so the two are timed together
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
results = "build/flow/results/asap7/elvan_d2d/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/6_final.gds"

# Scan flops are swapped and stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in the functional mode: scan_en holds the chains in capture, so scan_in reaches only the
# idle scan inputs of the first flops and scan_out carries a functional register. The SDC still gives
# them a budget, a fifth of the core, lane and configuration periods
# (constraints/func.sdc), so that no port is left unconstrained; these entries state that budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.181]
output_ns = [0.0, 0.181]

# Register interface facts
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access completes with OKAY; unmapped addresses read 0 and ignore writes"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
  "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
  "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable register field lies above bit 15, so the upper write data and its strobes are not used"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_deskew[*].u_fifo.write_gray"]
reason = "Gray write count of each deskew FIFO, taken into core_clk through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_deskew[*].u_fifo.g_entry[*].entry"]
reason = "deskew FIFO words, read on core_clk only after the synchronized write count has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset_sync.rst_n_out"]
reason = "the synchronized lane reset, seen on core_clk through its own two flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through the reset_sync of its domain"

# A thirteenth run of the same bench, past the twelve-run limit of design.json
[[extra_bench]]
top = "elvan_d2d_tb"
files = ["tb/d2d_tb_pkg.sv", "tb/bench_if.sv", "tb/d2d_partner_pkg.sv", "tb/d2d_tests_pkg.sv", "tb/d2d_partner.sv", "tb/axi_master_agent.sv", "tb/axi_slave_agent.sv", "tb/axil_master_agent.sv", "tb/elvan_d2d_tb.sv"]
plusargs = ["+test=recovery_timeout"]

[[coverage.exclude]]
module = "channel_arbiter"
text = ["if (skip_count != 9'h1FF) begin"]
reason = "skip_count restarts at every SKIP flit and never reaches 511: from 447 on a SKIP goes ahead of replays and new flits, and it waits only for a burst lock or its arming, each lapsing after 16 cycles because no AW flit is sent while it waits, or for a pattern stream, which is breakable at least every 16 slots"
