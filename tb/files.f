rtl/bin_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/reset_sync.sv
rtl/lib/sram_bank.sv
rtl/lib/sram_table.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeram7_256x32.sv
rtl/models/fakeram7_64x256.sv
rtl/part/bin_engine.sv
rtl/part/compare_exchange.sv
rtl/part/drain_control.sv
rtl/part/intake_queue.sv
rtl/part/list_banks.sv
rtl/part/list_sorter.sv
rtl/part/list_writer.sv
rtl/part/output_buffer.sv
rtl/part/spill_queue.sv
rtl/part/tile_expander.sv
rtl/part/transmittance_table.sv
rtl/top/axi_regs.sv
rtl/top/binner.sv
rtl/top/broadcast.sv
rtl/top/broadcast_spine.sv
rtl/top/core_access.sv
rtl/top/core_reset.sv
rtl/top/depth_quantizer.sv
rtl/top/event_counters.sv
rtl/top/input_skid.sv
rtl/top/return_ingress.sv
rtl/top/setting_register.sv
rtl/top/settings_copy.sv
rtl/top/spill_merge.sv
rtl/top/sync_fifo.sv
rtl/top/window_clip.sv
tb/binner_tb.sv
