// ============================================================================
// rxc_slice_tb.f
// Sources of the slice testbench, less the slice RTL
// ============================================================================
rtl/common/rxc_clock_gate.sv
rtl/common/rxc_ram_128x64.sv
rtl/common/rxc_ram_64x256.sv
rtl/common/rxc_ram_64x64.sv
rtl/common/rxc_reset_sync.sv
rtl/common/rxc_sync.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeregfile_128x64.sv
tb/models/fakeregfile_64x64.sv
tb/slice/rxc_slice_tb.sv
