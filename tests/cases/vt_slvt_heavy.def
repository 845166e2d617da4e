# ============================================================================
# vt_slvt_heavy.def
# Placed cells with half of them SLVT
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 2160 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 4800 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 432 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 864 0 ) N ;
    - u_buf_1 BUFx4_ASAP7_75t_SL + PLACED ( 1296 0 ) N ;
    - u_nor_0 NOR2xp33_ASAP7_75t_SL + PLACED ( 216 270 ) FS ;
    - u_aoi_0 AOI21xp5_ASAP7_75t_SL + PLACED ( 648 270 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_ram_0 fakeregfile_64x64 + FIXED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
