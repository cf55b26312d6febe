VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - _101_ NAND2x1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - _102_ NAND2x1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - _103_ INVx1_ASAP7_75t_SL + PLACED ( 4000 1000 ) N ;
    - _104_ INVx1_ASAP7_75t_SL + PLACED ( 5000 1000 ) N ;
    - _105_ INVx1_ASAP7_75t_SL + PLACED ( 6000 1000 ) N ;
    - _106_ BUFx2_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - u_regs.status_reg SDFHx1_ASAP7_75t_L + PLACED ( 8000 1000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 10000 1000 ) N ;
    - u_staging.bank\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 12000 1000 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;
END COMPONENTS
END DESIGN
