# Memories, scan, allowances and crossings of mbd, shared by every release and grade
# Own behavioural models of the kit's memories
[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

# Scan ports in shift mode: 40% of the period, since the tester drives them from flops of its own
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "occ_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "dsc_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "exp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.0]

# Scan is swapped in at the floorplan and stitched at placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops in at the floorplan and stitches the chains at placement"

# AHB-Lite: IDLE and BUSY are both ignored, NONSEQ and SEQ both taken
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only HTRANS[1] tells a transfer from IDLE or BUSY, and the slave treats NONSEQ and SEQ alike"

# Crossings between clk_core and clk_fab
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.acknowledge_toggle", "u_regs.irq_core"]
reason = "request and acknowledge toggles of the register bridge, and the interrupt level, each through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the asynchronous core reset passes a two-stage synchroniser on each clock"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_fab_reset_sync.sync_stage1"]
modes = ["func"]
reason = "the AHB reset is synchronous to clk_fab and passes a two-stage synchroniser on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_data"]
reason = "held from the request toggle until the acknowledge returns, and read by the core only in the cycle its detector sees the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.holding"]
to = ["u_ahb.ahb_hrdata"]
reason = "loaded in the cycle the acknowledge toggles, and read by the fab side only once the synchronised acknowledge arrives"
