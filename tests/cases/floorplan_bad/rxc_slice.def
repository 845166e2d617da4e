# ============================================================================
# rxc_slice.def
# Slice floorplan with a misplaced pin and macro
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72144 265680 ) ;

COMPONENTS 10 ;
    - u_egress.g_q\[0\].u_queue_ram.u_macro fakeregfile_64x64 + FIXED ( 63784 16320 ) N ;
    - u_egress.g_q\[1\].u_queue_ram.u_macro fakeregfile_64x64 + FIXED ( 63784 44352 ) N ;
    - u_egress.g_q\[2\].u_queue_ram.u_macro fakeregfile_64x64 + FIXED ( 63784 72384 ) N ;
    - u_egress.g_q\[3\].u_queue_ram.u_macro fakeregfile_64x64 + FIXED ( 63784 100416 ) N ;
    - u_flow_ctx.g_ram\[0\].u_ctx_ram.u_macro fakeregfile_128x64 + FIXED ( 0 232080 ) FN ;
    - u_flow_ctx.g_ram\[0\].u_fill_ram.u_macro fakeregfile_128x64 + FIXED ( 63784 232080 ) N ;
    - u_flow_ctx.g_ram\[1\].u_ctx_ram.u_macro fakeregfile_128x64 + FIXED ( 0 198480 ) FN ;
    - u_flow_ctx.g_ram\[1\].u_fill_ram.u_macro fakeregfile_128x64 + FIXED ( 63784 198480 ) N ;
    - u_hdr_pack.u_stage_ram_0.u_macro fakeram7_64x256 + FIXED ( 0 16320 ) N ;
    - u_hdr_pack.u_stage_ram_1.u_macro fakeram7_64x256 + FIXED ( 0 63120 ) FN ;
END COMPONENTS

PINS 12 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 35937 18 ) N ;
    - cpl_valid + NET cpl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41676 42 ) N ;
    - ctl_ack + NET ctl_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 68409 18 ) N ;
    - in_tdata[0] + NET in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21708 42 ) N ;
    - in_tdata[1] + NET in_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21612 265638 ) N ;
    - in_tready + NET in_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 23481 265661 ) N ;
    - in_tvalid + NET in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 22905 265661 ) N ;
    - page_ready + NET page_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 19017 18 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 66897 18 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 49548 42 ) N ;
    - wr_data[0] + NET wr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 54441 18 ) N ;
    - wr_valid + NET wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 42417 18 ) N ;
END PINS

END DESIGN
