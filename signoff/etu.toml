include = "signoff/etu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/etu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/etu_shift.sdc"]

# boundary of every port in both modes, as the SDC sets it
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# scan ports in functional mode, at the fabric budget (the pclk chain at the APB budget)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in shift mode, at least the link budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after synthesis and stitches the chains by location; the RTL ties scan_out low"

# reset pins, synchronized in their own domains by etu_reset_sync
[[crossing]]
scheme = "reset"
from = ["tclk_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by etu_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["tclk_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets during shift"

# APB handshake between pclk and tclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_q", "u_cdc.ack_q"]
reason = "request and acknowledgment of the APB crossing, each through etu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tclk_reset.stage2_q", "u_pclk_reset.stage2_q"]
reason = "each half of the crossing sees the other domain's reset through etu_sync"

# configuration bits, static from 8 tclk cycles before the end of a tclk reset, as the interface requires
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.g_config[*].u_sync_config.d"]
reason = "peer enables cross to tclk through etu_sync and are sampled only while tclk is in reset"

# APB request data, held by the pclk half until the acknowledgment returns
[[crossing]]
scheme = "qualified"
from = ["cdc_addr", "cdc_wdata", "cdc_write"]
to = ["cdc_rdata", "u_cdc.error_q"]
reason = "address and write data are held while the request is high, and tclk samples them only on the strobe from the synchronized request"

# APB read data, held by the tclk half until the request falls
[[crossing]]
scheme = "qualified"
from = ["cdc_rdata"]
to = ["apb_prdata"]
reason = "read data is held while the acknowledgment is high, and pclk loads it only when the synchronized acknowledgment completes the access"

# byte addresses of word registers
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word-aligned byte address, so the two low address bits are not decoded"
