rtl/dms_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sram_512x64.sv
rtl/line_buffer.sv
rtl/window.sv
rtl/reciprocal.sv
rtl/white_infill.sv
rtl/ratio_unit.sv
rtl/solver.sv
rtl/channel_average.sv
rtl/highlight_blend.sv
rtl/slope_divider.sv
rtl/pixel_input.sv
rtl/frame_control.sv
rtl/pixel_output.sv
rtl/axil_regs.sv
rtl/config_shadow.sv
rtl/rgbw_demosaic_hr.sv
