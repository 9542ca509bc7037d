rtl/sf_pkg.sv
rtl/sf_axi_regs.sv
rtl/sf_clock_buffer.sv
rtl/sf_clock_divider_flop.sv
rtl/sf_clock_mux.sv
rtl/sf_clock_reset.sv
rtl/sf_completion.sv
rtl/sf_core.sv
rtl/sf_core_csr.sv
rtl/sf_dir_action.sv
rtl/sf_dir_pipe.sv
rtl/sf_intake.sv
rtl/sf_plru_tree.sv
rtl/sf_port.sv
rtl/sf_ras.sv
rtl/sf_secded_decode.sv
rtl/sf_secded_encode.sv
rtl/sf_slice.sv
rtl/sf_snoop_build.sv
rtl/sf_sram_dir.sv
rtl/sf_sram_payload.sv
rtl/sf_tracker.sv
rtl/sf_trk_first_one.sv
rtl/sf_trk_snoop_port.sv
sim/fakeram_256x64.v
sim/fakeregfile_32x46.v
sim/fakeregfile_64x64.v
tb/sf_ref_pkg.sv
tb/sf_tb_pkg.sv
tb/sf_tb_home_agent.sv
tb/sf_tb_ccix_partner.sv
tb/sf_tb_axi_master.sv
tb/sf_tb_ras_sink.sv
tb/sf_tb_monitor.sv
tb/sf_slice_tb.sv
