-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/wdma_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/sram_2p_128x64.sv
rtl/sram_1p_64x256.sv
rtl/sram_1p_32x46.sv
rtl/stream_input.sv
rtl/tile_walker.sv
rtl/micro_tlb.sv
rtl/combine_buffer.sv
rtl/write_tracker.sv
rtl/axi_write_port.sv
rtl/channel_ring_node.sv
rtl/wdma_channel.sv
rtl/translation_cache.sv
rtl/descriptor_queue.sv
rtl/commit_sequencer.sv
rtl/flush_control.sv
rtl/top_ring_node.sv
rtl/wdma.sv
models/fakeregfile_128x64.v
models/fakeram7_64x256.v
models/fakeram_32x46.v
tb/wdma_model_pkg.sv
tb/wdma_tb.sv
scripts/ir/virus_window.sv
