# Settings of the top that its ECO shares

# Modes

[[mode]]
name = "func"
sdc = ["constraints/vdec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_top.sdc"]

# Port budgets of the scan and status ports in functional mode, which the specification leaves open

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "status_*"]
modes = ["func"]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["scan_in[4]", "scan_out[4]"]   # the ring_clk chain
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Power from the workload run with ring_clk at its 100 MHz sign-off period
# The other runs clock the ring at 3 ns to cover more ring traffic in a short run.

[power]
workload = "+test=workload +ring_period_ns=10"

# Hardened slice and the RAMs inside it

[[macro]]
name = "vdec_slice"
lef = "build/vdec_slice/$rev/abstract/vdec_slice.lef"
gds = "build/vdec_slice/$rev/final.gds"
lib = { slow = "build/vdec_slice/$rev/abstract/vdec_slice_slow.lib", typical = "build/vdec_slice/$rev/abstract/vdec_slice_typical.lib", fast = "build/vdec_slice/$rev/abstract/vdec_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Structure

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "reads are 32-byte aligned and at most 8 beats long, so the low address bits and the high length bits are always 0"

[[allow]]
what = "unread_input"
names = ["desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]",
         "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]",
         "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]",
         "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]",
         "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]",
         "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]",
         "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]",
         "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]",
         "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]",
         "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]",
         "desc_data[127]", "m_axi_rresp[0]"]
reason = "reserved descriptor fields, which the top ignores, and the low RRESP bit, since OKAY and EXOKAY are both taken as success"

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous to their clocks; each enters the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "core_up", "ring_up"]
reason = "four-phase request and acknowledge, and each domain's reset state, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_*"]
reason = "held request and answer registers load only when an access starts or completes, and are read after the synchronized request or acknowledge"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join each core_clk chain after global placement, between slice 7 and scan_out, and form the ring_clk chain from scan_in[4] to scan_out[4]; the RTL passes the core_clk chains straight through the slices"
