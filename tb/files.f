rtl/tee_pkg.sv
rtl/tee_axi.sv
rtl/tee_axi_regs.sv
rtl/tee_axi_slave.sv
rtl/tee_clock_gate.sv
rtl/tee_dispatch.sv
rtl/tee_engine.sv
rtl/tee_lane_fifo.sv
rtl/tee_lut.sv
rtl/tee_merge.sv
rtl/tee_out_fifo.sv
rtl/tee_packer.sv
rtl/tee_region_gate.sv
rtl/tee_reset_sync.sv
rtl/tee_sram_1p_512x64.sv
rtl/tee_sram_2p_256x32.sv
rtl/tee_sram_2p_512x32.sv
rtl/tee_sync.sv
rtl/tee_tile_map.sv
rtl/wuppertal_tee.sv
model/tee_model_pkg.sv
tb/tb_stream_pkg.sv
tb/tb_epoch_pkg.sv
tb/tb_gate_probe.sv
tb/tb_wuppertal_tee.sv
