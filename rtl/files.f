// ============================================================================
// files.f : RTL sources in compile order, package first
// ============================================================================

rtl/mcif_pkg.sv
rtl/mcif_sync.sv
rtl/mcif_clock_gate.sv
rtl/mcif_ram_256x128.sv
rtl/mcif_ram_256x64.sv
rtl/mcif_regs.sv
rtl/mcif_frame_ctrl.sv
rtl/mcif_line_store.sv
rtl/mcif_vector_store.sv
rtl/mcif_window.sv
rtl/mcif_vector_stage.sv
rtl/mcif_csa.sv
rtl/mcif_resampler.sv
rtl/mcif_boost.sv
rtl/mcif_filter.sv
rtl/mcif_output.sv
rtl/mcif.sv
