# what both revisions share: macros, scan, listed inputs and crossings
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and no register field reaches bits 31:30, so the byte-address bits and those data bits are ignored; no register is protected, so pprot is ignored, as the interface specifies"

# configuration handshake and counter snapshot: request and acknowledge flags, and the core's busy state
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_req", "u_cfg_sync.commit_ack", "u_regs.count_req", "u_cnt_sync.count_ack", "u_window_ctl.core_busy"]
reason = "level flags of four-phase handshakes, each into a two-flop synchronizer"

# geometry registers, held while the commit request is high, and taken into the core's slot
# on the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_regs.shape_w", "u_regs.shape_h", "u_regs.origin_x", "u_regs.origin_y", "u_regs.window_w", "u_regs.window_h", "u_regs.base"]
to = ["u_cfg_sync.slot_*"]
reason = "the APB side refuses geometry writes from the commit until the acknowledge returns, so with core_clk at 5 to 64 times apb_clk the fields are stable when the core samples them"

# counter index into the core, and the snapshot back, each held through its handshake
[[crossing]]
scheme = "qualified"
from = ["u_regs.count_index"]
to = ["u_cnt_sync.snapshot"]
reason = "the index is written with the request and, with core_clk at 5 to 64 times apb_clk, held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_cnt_sync.snapshot"]
to = ["u_regs.prdata"]
reason = "the snapshot is loaded before the acknowledge rises and held until the request falls"
