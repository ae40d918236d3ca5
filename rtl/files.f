rtl/ras_clock_gate.sv
rtl/ras_sram_256x128.sv
rtl/ras_sram_256x32.sv
rtl/ras_tile_step_input.sv
rtl/ras_tile_coverage.sv
rtl/ras_tile_accumulators.sv
rtl/ras_tile_carry.sv
rtl/ras_tile_finisher.sv
rtl/ras_tile.sv
rtl/ras_packet_decoder.sv
rtl/ras_decoder_widen.sv
rtl/ras_decoder_halve.sv
rtl/ras_contour_decoder.sv
rtl/ras_curve_insert.sv
rtl/ras_curve_settings.sv
rtl/ras_fd_divider.sv
rtl/ras_fd_axis.sv
rtl/ras_fd_start.sv
rtl/ras_fd_store.sv
rtl/ras_fd_engine.sv
rtl/ras_pool_free.sv
rtl/ras_raster_sequencer.sv
rtl/ras_curve_unit.sv
rtl/ras_reorder.sv
rtl/ras_status.sv
rtl/ras_top.sv
