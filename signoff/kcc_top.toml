include = ["signoff/kcc_top.limits.toml", "signoff/kcc_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/kcc_top/1_synth.v"
odb = "build/kcc_top/9_final.odb"
gds = "build/kcc_top/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kcc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kcc_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kcc_top.mbist.sdc"]

# PORTS
# The specification gives no budget for the scan ports or for the shift mode, so these follow the SDC.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "tap_tdo"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
# The slice views are written from the routed slice, one session for each corner.
[[macro]]
name = "kcc_slice"
lef = "build/kcc_top/slice/kcc_slice.lef"
gds = "build/kcc_slice/9_final.gds"
lib = { slow = "build/kcc_top/slice/kcc_slice_SS.lib", typical = "build/kcc_top/slice/kcc_slice_TT.lib", fast = "build/kcc_top/slice/kcc_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset inputs, each through kcc_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so the tester drives the resets directly"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 reset, which clears the TAP controller, instruction register and BIST request with no tck edge"

[[crossing]]
scheme = "synchroniser"
from = ["apb_req"]
reason = "APB request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["apb_ack", "core_alive"]
reason = "acknowledge of the four-phase handshake, and the core domain's out-of-reset flag"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_request"]
reason = "BIST run request from the TAP's MBIST_CTRL register, a level"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_done", "mbist_busy"]
reason = "BIST done and busy levels into the TAP"

[[crossing]]
scheme = "qualified"
from = ["apb_req_addr", "apb_req_wdata", "apb_req_write"]
reason = "APB address, write data and direction, held while the request is high and sampled after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb_ack_rdata", "apb_ack_err"]
reason = "read data and error, held while the acknowledge is high and taken after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_health.u_table0.bist_fail", "u_health.u_table1.bist_fail", "slice_fail_kept"]
reason = "sticky BIST fail bits, cleared only ahead of a run, stable while done is set and captured by the TAP after the done synchronizer"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ev*_data[77]", "ev*_data[78]", "ev*_data[79]", "ev*_data[80]", "ev*_data[81]", "ev*_data[82]",
  "ev*_data[83]", "ev*_data[84]", "ev*_data[85]", "ev*_data[86]", "ev*_data[87]", "ev*_data[88]",
  "ev*_data[89]", "ev*_data[90]", "ev*_data[91]", "ev*_data[92]", "ev*_data[93]", "ev*_data[94]",
  "ev*_data[95]", "ev*_data[96]", "ev*_data[97]", "ev*_data[98]", "ev*_data[99]", "ev*_data[100]",
  "ev*_data[101]", "ev*_data[102]", "ev*_data[103]", "ev*_data[104]", "ev*_data[105]", "ev*_data[106]",
  "ev*_data[107]", "ev*_data[108]", "ev*_data[109]", "ev*_data[110]", "ev*_data[111]", "ev*_data[112]",
  "ev*_data[113]", "ev*_data[114]", "ev*_data[115]", "ev*_data[116]", "ev*_data[117]", "ev*_data[118]",
  "ev*_data[119]", "ev*_data[120]", "ev*_data[121]", "ev*_data[122]", "ev*_data[123]", "ev*_data[124]",
  "ev*_data[125]", "ev*_data[126]", "ev*_data[127]"]
reason = "event bits 127 to 77 belong to the receive and transmit pipelines and are ignored"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word-wide, so the byte address bits are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added in the physical flow, and the RTL ties the top's own scan outputs low"
