rtl/pnt_pkg.sv
rtl/pnt_sync.sv
rtl/pnt_clock_gate.sv
rtl/pnt_sram_32x46.sv
rtl/pnt_sram_256x128.sv
rtl/pnt_reset_sequencer.sv
rtl/pnt_reset.sv
rtl/pnt_rx_lane.sv
rtl/pnt_align.sv
rtl/pnt_xcorr_round.sv
rtl/pnt_xcorr.sv
rtl/pnt_cordic.sv
rtl/pnt_smoother_multiplier.sv
rtl/pnt_smoother_divider.sv
rtl/pnt_smoother_filter.sv
rtl/pnt_smoother.sv
rtl/pnt_block_buffer.sv
rtl/pnt_rotator.sv
rtl/pnt_output.sv
rtl/pnt_regs_commit.sv
rtl/pnt_regs_status.sv
rtl/pnt_regs.sv
rtl/pnt.sv
