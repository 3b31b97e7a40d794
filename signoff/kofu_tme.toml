include = "signoff/kofu_tme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the flow after placement, and scan_out only carries them while scan_en is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each asynchronous reset enters through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.apb_reset_n"]
to = ["u_apb_regs.u_apb_state_sync*"]
reason = "the bridge request and the APB-side reset indication cross to clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_core_reset*"]
to = ["u_apb_regs.u_core_state_sync*"]
reason = "the bridge acknowledge and the core reset indication cross to apb_pclk through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_address", "u_apb_regs.request_write", "u_apb_regs.request_wdata"]
reason = "held while the request is high; the core samples them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "held while the acknowledge is high; the APB side samples them only after the synchronized acknowledge rises"
