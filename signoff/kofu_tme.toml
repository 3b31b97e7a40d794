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

[[allow]]
what = "unread_input"
names = ["hdr_data[80]", "hdr_data[81]", "hdr_data[82]", "hdr_data[83]", "hdr_data[84]", "hdr_data[85]", "hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]", "hdr_data[90]", "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]", "hdr_data[96]", "hdr_data[97]", "hdr_data[98]", "hdr_data[99]", "hdr_data[100]", "hdr_data[101]", "hdr_data[102]", "hdr_data[103]", "hdr_data[104]", "hdr_data[105]", "hdr_data[106]", "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "bits 127 to 80 of the header flit are reserved and ignored by the engine"

[[allow]]
what = "constant_output"
names = ["evt_data[123]", "evt_data[127]"]
reason = "the event type runs from 1 to 7 and the code from 0 to 7 (doc/interface.rst, evt_data), so the top bit of each 4-bit field is always 0"

# The sequence number wrap needs about 394,000 cycles, and the main list already holds its twelve runs.
[[extra_bench]]
top = "kofu_tme_tb"
files = ["tb/tme_reference_model.sv", "tb/kofu_tme_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=wrap"]

# Runs beyond the main list's twelve. The APB run starts from a random power-up state.
[[extra_bench]]
top = "kofu_tme_tb"
files = ["tb/tme_reference_model.sv", "tb/kofu_tme_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=apb_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+3",
            "+test=fairness",
            "+test=header_rate",
            "+test=ready_runs",
            "+test=ready_traffic +seed=8",
            "+test=free_blocks",
            "+test=depth_refusal",
            "+test=long_messages",
            "+test=select_mask",
            "+test=workload_catch_all",
            "+test=post_beside_header",
            "+test=carried_beside_header",
            "+test=post_beside_landing",
            "+test=post_beside_two_landing",
            "+test=ring_write_during_punt",
            "+test=search_beside_held_key",
            "+test=ring_punts_queued",
            "+test=post_beside_two_posting",
            "+test=search_share",
            "+test=post_beside_many_posting",
            "+test=skip_short_pool"]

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
from = ["u_apb_regs.request", "u_apb_regs.u_apb_reset_sync.reset_out_n"]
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
