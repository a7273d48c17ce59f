include = "signoff/dsb.limits.toml"
design = "design.json"

# A flat block of about 128,000 cells: the constraint audits took over 27 minutes each in run SG1.
patience = 3

# a database of an earlier stage can be judged in part with -D stage=NAME and --only
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsb_shift.sdc"]

# the kit's typical view with neither internal power nor leakage (make macro-lib), so that the power
# analysis counts each macro at the specification's power alone
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
lib = { typical = "build/kit/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# structure: ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB slave starts an access on psel alone and ends it with pready, and its registers are word aligned"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "every register holds at most eight bits, and the upper write data are ignored as the interface states"

[[allow]]
what = "unread_input"
names = [
  "cl0_up_hdr[75]", "cl0_up_hdr[76]", "cl0_up_hdr[77]", "cl0_up_hdr[78]", "cl0_up_hdr[79]", "cl0_up_hdr[66]",
  "cl1_up_hdr[75]", "cl1_up_hdr[76]", "cl1_up_hdr[77]", "cl1_up_hdr[78]", "cl1_up_hdr[79]", "cl1_up_hdr[66]",
  "cl2_up_hdr[75]", "cl2_up_hdr[76]", "cl2_up_hdr[77]", "cl2_up_hdr[78]", "cl2_up_hdr[79]", "cl2_up_hdr[66]",
  "cl3_up_hdr[75]", "cl3_up_hdr[76]", "cl3_up_hdr[77]", "cl3_up_hdr[78]", "cl3_up_hdr[79]", "cl3_up_hdr[66]",
  "cl4_up_hdr[75]", "cl4_up_hdr[76]", "cl4_up_hdr[77]", "cl4_up_hdr[78]", "cl4_up_hdr[79]", "cl4_up_hdr[66]",
  "cl5_up_hdr[75]", "cl5_up_hdr[76]", "cl5_up_hdr[77]", "cl5_up_hdr[78]", "cl5_up_hdr[79]", "cl5_up_hdr[66]",
  "cl6_up_hdr[75]", "cl6_up_hdr[76]", "cl6_up_hdr[77]", "cl6_up_hdr[78]", "cl6_up_hdr[79]", "cl6_up_hdr[66]",
  "cl7_up_hdr[75]", "cl7_up_hdr[76]", "cl7_up_hdr[77]", "cl7_up_hdr[78]", "cl7_up_hdr[79]", "cl7_up_hdr[66]",
]
reason = "reserved bits of the cluster upstream header, which the interface says the bridge ignores"

[[allow]]
what = "unread_input"
names = [
  "host_snp_data[60]", "host_snp_data[61]", "host_snp_data[62]", "host_snp_data[63]", "host_snp_data[64]", "host_snp_data[65]",
  "host_snp_data[66]", "host_snp_data[67]", "host_snp_data[68]", "host_snp_data[69]", "host_snp_data[70]", "host_snp_data[71]",
  "host_snp_data[72]", "host_snp_data[73]", "host_snp_data[74]", "host_snp_data[75]", "host_snp_data[76]", "host_snp_data[77]",
  "host_snp_data[78]", "host_snp_data[79]", "host_snp_data[80]", "host_snp_data[81]", "host_snp_data[82]", "host_snp_data[83]",
  "host_snp_data[84]", "host_snp_data[85]", "host_snp_data[86]", "host_snp_data[87]", "host_snp_data[88]", "host_snp_data[89]",
  "host_snp_data[90]", "host_snp_data[91]", "host_snp_data[92]", "host_snp_data[93]", "host_snp_data[94]", "host_snp_data[95]",
]
reason = "reserved bits of the host snoop message, which the interface says the bridge ignores"

[[allow]]
what = "constant_output"
names = [
  "cl0_req_data[54]", "cl0_req_data[55]", "cl0_req_data[56]", "cl0_req_data[57]", "cl0_req_data[58]", "cl0_req_data[59]",
  "cl0_req_data[60]", "cl0_req_data[61]", "cl0_req_data[62]", "cl0_req_data[63]", "cl0_req_data[64]", "cl0_req_data[65]",
  "cl0_req_data[66]", "cl0_req_data[67]", "cl0_req_data[68]", "cl0_req_data[69]", "cl0_req_data[70]", "cl0_req_data[71]",
  "cl1_req_data[54]", "cl1_req_data[55]", "cl1_req_data[56]", "cl1_req_data[57]", "cl1_req_data[58]", "cl1_req_data[59]",
  "cl1_req_data[60]", "cl1_req_data[61]", "cl1_req_data[62]", "cl1_req_data[63]", "cl1_req_data[64]", "cl1_req_data[65]",
  "cl1_req_data[66]", "cl1_req_data[67]", "cl1_req_data[68]", "cl1_req_data[69]", "cl1_req_data[70]", "cl1_req_data[71]",
  "cl2_req_data[54]", "cl2_req_data[55]", "cl2_req_data[56]", "cl2_req_data[57]", "cl2_req_data[58]", "cl2_req_data[59]",
  "cl2_req_data[60]", "cl2_req_data[61]", "cl2_req_data[62]", "cl2_req_data[63]", "cl2_req_data[64]", "cl2_req_data[65]",
  "cl2_req_data[66]", "cl2_req_data[67]", "cl2_req_data[68]", "cl2_req_data[69]", "cl2_req_data[70]", "cl2_req_data[71]",
  "cl3_req_data[54]", "cl3_req_data[55]", "cl3_req_data[56]", "cl3_req_data[57]", "cl3_req_data[58]", "cl3_req_data[59]",
  "cl3_req_data[60]", "cl3_req_data[61]", "cl3_req_data[62]", "cl3_req_data[63]", "cl3_req_data[64]", "cl3_req_data[65]",
  "cl3_req_data[66]", "cl3_req_data[67]", "cl3_req_data[68]", "cl3_req_data[69]", "cl3_req_data[70]", "cl3_req_data[71]",
  "cl4_req_data[54]", "cl4_req_data[55]", "cl4_req_data[56]", "cl4_req_data[57]", "cl4_req_data[58]", "cl4_req_data[59]",
  "cl4_req_data[60]", "cl4_req_data[61]", "cl4_req_data[62]", "cl4_req_data[63]", "cl4_req_data[64]", "cl4_req_data[65]",
  "cl4_req_data[66]", "cl4_req_data[67]", "cl4_req_data[68]", "cl4_req_data[69]", "cl4_req_data[70]", "cl4_req_data[71]",
  "cl5_req_data[54]", "cl5_req_data[55]", "cl5_req_data[56]", "cl5_req_data[57]", "cl5_req_data[58]", "cl5_req_data[59]",
  "cl5_req_data[60]", "cl5_req_data[61]", "cl5_req_data[62]", "cl5_req_data[63]", "cl5_req_data[64]", "cl5_req_data[65]",
  "cl5_req_data[66]", "cl5_req_data[67]", "cl5_req_data[68]", "cl5_req_data[69]", "cl5_req_data[70]", "cl5_req_data[71]",
  "cl6_req_data[54]", "cl6_req_data[55]", "cl6_req_data[56]", "cl6_req_data[57]", "cl6_req_data[58]", "cl6_req_data[59]",
  "cl6_req_data[60]", "cl6_req_data[61]", "cl6_req_data[62]", "cl6_req_data[63]", "cl6_req_data[64]", "cl6_req_data[65]",
  "cl6_req_data[66]", "cl6_req_data[67]", "cl6_req_data[68]", "cl6_req_data[69]", "cl6_req_data[70]", "cl6_req_data[71]",
  "cl7_req_data[54]", "cl7_req_data[55]", "cl7_req_data[56]", "cl7_req_data[57]", "cl7_req_data[58]", "cl7_req_data[59]",
  "cl7_req_data[60]", "cl7_req_data[61]", "cl7_req_data[62]", "cl7_req_data[63]", "cl7_req_data[64]", "cl7_req_data[65]",
  "cl7_req_data[66]", "cl7_req_data[67]", "cl7_req_data[68]", "cl7_req_data[69]", "cl7_req_data[70]", "cl7_req_data[71]",
]
reason = "reserved bits of the cluster request message, driven low as the interface states"

[[allow]]
what = "constant_output"
names = [
  "cl0_req_data[7]", "cl1_req_data[7]", "cl2_req_data[7]", "cl3_req_data[7]",
  "cl4_req_data[7]", "cl5_req_data[7]", "cl6_req_data[7]", "cl7_req_data[7]",
]
reason = "top bit of the 6-bit tracker index of the cluster request, always low since the index stays below the tracker depth of 32, as the interface states"

[[allow]]
what = "constant_output"
names = ["host_rsp_hdr[124]", "host_rsp_hdr[125]", "host_rsp_hdr[126]", "host_rsp_hdr[127]"]
reason = "reserved bits of the host response header, driven low as the interface states"

# crossings between clk and pclk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.flag_ack", "u_regs.ack", "u_regs.reset_flag"]
reason = "request and acknowledge of the four-phase handshake between the APB side and the register file, and the core reset flag with its acknowledge, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
reason = "held from before the APB side raises its request until the acknowledge returns, and captured by the register file only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_error", "u_regs.rsp_rdata"]
reason = "set before the register file raises its acknowledge and held while it is high, and captured by the APB side only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset into its three-stage synchronizer, whose output resets every core register synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset into its three-stage synchronizer, whose output resets every APB register synchronously"

# ports that the specification's limits leave open, and every port in scan shift
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cl*_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[power]
workload = "test=workload"
mode = "func"

# faults planted to show that the bench's own checks fail
[[fault]]
patch = "tests/faults/writeback_after_reply.patch"
fails = "bench:run/test=random,seed=1"
