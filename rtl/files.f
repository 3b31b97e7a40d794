rtl/tme_sram_256x128.sv
rtl/tme_sram_256x32.sv
rtl/tme_clock_gate.sv
rtl/tme_sync.sv
rtl/tme_reset_sync.sv
rtl/tme_ingress.sv
rtl/tme_payload_line.sv
rtl/tme_aligner.sv
rtl/tme_event.sv
rtl/tme_apb_regs.sv
rtl/tme_scheduler.sv
rtl/tme_command.sv
rtl/tme_context_table.sv
rtl/tme_slot_valid.sv
rtl/tme_walker.sv
rtl/tme_matcher.sv
rtl/tme_list_manager.sv
rtl/tme_prefix_adder.sv
rtl/tme_descriptor.sv
rtl/kofu_tme.sv
