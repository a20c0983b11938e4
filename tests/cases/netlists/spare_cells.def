# Layout for the size table script: the cells of spare_cells.v with one tap and one filler
VERSION 5.8 ;
DESIGN bkr_layer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4320 ) ;
COMPONENTS 18 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 648 1080 ) N ;
    - u_prefix.u_sum_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - u_prefix.total\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1944 1080 ) N ;
    - u_prefix.total\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - spare_c00_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
    - u_scatter.operand\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4536 1080 ) N ;
    - u_scatter.operand\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5184 1080 ) N ;
    - hold_1 BUFx2_ASAP7_75t_L + PLACED ( 5832 1080 ) N ;
    - _2_ INVx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 7128 1080 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 7776 1080 ) N ;
    - spare_c00_nand_0 NAND2xp33_ASAP7_75t_L + PLACED ( 8424 1080 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 9072 1080 ) N ;
    - spare_c00_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 216 0 ) N ;
END COMPONENTS
END DESIGN
