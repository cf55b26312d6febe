VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 3240 3240 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 51 ;
    - u_chain0.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - u_chain0.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 10000 10270 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - u_chain1.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;
    - u_chain1.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 12000 10270 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 12000 20000 ) N ;
    - u_chain2.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 14000 10000 ) N ;
    - u_chain2.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 14000 10270 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 14000 20000 ) N ;
    - u_chain3.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 16000 10000 ) N ;
    - u_chain3.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 16000 10270 ) N ;
    - u_chain3.bit_reg\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 16000 10540 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 16000 20000 ) N ;
    - u_chain4.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 18000 10000 ) N ;
    - u_chain4.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 18000 10270 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 18000 20000 ) N ;
    - u_chain5.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - u_chain5.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 20000 10270 ) N ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - u_chain6.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 22000 10000 ) N ;
    - u_chain6.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 22000 10270 ) N ;
    - scan_out_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 22000 20000 ) N ;
    - u_chain7.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 24000 10000 ) N ;
    - u_regs.u_sync.stage1\[0\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 24000 10270 ) N ;
    - scan_out_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 24000 20000 ) N ;
    - u_chain8.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 26000 10000 ) N ;
    - u_chain8.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 26000 10270 ) N ;
    - scan_out_buffer_8 BUFx2_ASAP7_75t_L + PLACED ( 26000 20000 ) N ;
    - u_chain9.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 28000 10000 ) N ;
    - u_chain9.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 28000 10270 ) N ;
    - scan_out_buffer_9 BUFx2_ASAP7_75t_L + PLACED ( 28000 20000 ) N ;
    - u_chain10.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 10000 ) N ;
    - u_chain10.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 10270 ) N ;
    - scan_out_buffer_10 BUFx2_ASAP7_75t_L + PLACED ( 30000 20000 ) N ;
    - u_chain11.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 32000 10000 ) N ;
    - u_chain11.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 32000 10270 ) N ;
    - scan_out_buffer_11 BUFx2_ASAP7_75t_L + PLACED ( 32000 20000 ) N ;
    - u_chain12.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 34000 10000 ) N ;
    - u_chain12.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 34000 10270 ) N ;
    - scan_out_buffer_12 BUFx2_ASAP7_75t_L + PLACED ( 34000 20000 ) N ;
    - u_chain13.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 36000 10000 ) N ;
    - u_chain13.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 36000 10270 ) N ;
    - scan_out_buffer_13 BUFx2_ASAP7_75t_L + PLACED ( 36000 20000 ) N ;
    - u_chain14.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 38000 10000 ) N ;
    - u_chain14.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 38000 10270 ) N ;
    - scan_out_buffer_14 BUFx2_ASAP7_75t_L + PLACED ( 38000 20000 ) N ;
    - u_chain15.bit_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 10000 ) N ;
    - u_chain15.bit_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 10270 ) N ;
    - scan_out_buffer_15 BUFx2_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
    - tie_12 TIELOx1_ASAP7_75t_L + PLACED ( 40000 30000 ) N ;
    - u_credit.spare_reg SDFHx1_ASAP7_75t_L + PLACED ( 50000 30000 ) N ;
END COMPONENTS
NETS 66 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain0_q1 ( u_chain0.bit_reg\[0\] QN ) ( u_chain0.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - chain0_last ( u_chain0.bit_reg\[1\] QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain1_q1 ( u_chain1.bit_reg\[0\] QN ) ( u_chain1.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
    - chain1_last ( u_chain1.bit_reg\[1\] QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain2_q1 ( u_chain2.bit_reg\[0\] QN ) ( u_chain2.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_buffer_2 Y ) + USE SIGNAL ;
    - chain2_last ( u_chain2.bit_reg\[1\] QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain3_q1 ( u_chain3.bit_reg\[0\] QN ) ( u_chain3.bit_reg\[1\] SI ) + USE SIGNAL ;
    - chain3_q2 ( u_chain3.bit_reg\[1\] QN ) ( u_chain3.bit_reg\[2\] SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_buffer_3 Y ) + USE SIGNAL ;
    - chain3_last ( u_chain3.bit_reg\[2\] QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain4_q1 ( u_chain4.bit_reg\[0\] QN ) ( u_chain4.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_out_buffer_4 Y ) + USE SIGNAL ;
    - chain4_last ( u_chain4.bit_reg\[1\] QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain5_q1 ( u_chain5.bit_reg\[0\] QN ) ( u_chain5.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_out_buffer_5 Y ) + USE SIGNAL ;
    - chain5_last ( u_chain5.bit_reg\[1\] QN ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain6_q1 ( u_chain6.bit_reg\[0\] QN ) ( u_chain6.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_out_buffer_6 Y ) + USE SIGNAL ;
    - chain6_last ( u_chain6.bit_reg\[1\] QN ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain7_q1 ( u_chain7.bit_reg\[0\] QN ) ( u_regs.u_sync.stage1\[0\]_reg SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_out_buffer_7 Y ) + USE SIGNAL ;
    - chain7_last ( u_regs.u_sync.stage1\[0\]_reg QN ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain8.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain8_q1 ( u_chain8.bit_reg\[0\] QN ) ( u_chain8.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( scan_out_buffer_8 Y ) + USE SIGNAL ;
    - chain8_last ( u_chain8.bit_reg\[1\] QN ) ( scan_out_buffer_8 A ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_chain9.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain9_q1 ( u_chain9.bit_reg\[0\] QN ) ( u_chain9.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( scan_out_buffer_9 Y ) + USE SIGNAL ;
    - chain9_last ( u_chain9.bit_reg\[1\] QN ) ( scan_out_buffer_9 A ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_chain10.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain10_q1 ( u_chain10.bit_reg\[0\] QN ) ( u_chain10.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( scan_out_buffer_10 Y ) + USE SIGNAL ;
    - chain10_last ( u_chain10.bit_reg\[1\] QN ) ( scan_out_buffer_10 A ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_chain11.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain11_q1 ( u_chain11.bit_reg\[0\] QN ) ( u_chain11.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( scan_out_buffer_11 Y ) + USE SIGNAL ;
    - chain11_last ( u_chain11.bit_reg\[1\] QN ) ( scan_out_buffer_11 A ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_chain12.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain12_tie ( tie_12 L ) ( u_chain12.bit_reg\[1\] SI ) + USE SIGNAL ;
    - chain12_q ( u_chain12.bit_reg\[0\] QN ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( scan_out_buffer_12 Y ) + USE SIGNAL ;
    - chain12_last ( u_chain12.bit_reg\[1\] QN ) ( scan_out_buffer_12 A ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_chain13.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain13_q1 ( u_chain13.bit_reg\[0\] QN ) ( u_chain13.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( scan_out_buffer_13 Y ) + USE SIGNAL ;
    - chain13_last ( u_chain13.bit_reg\[1\] QN ) ( scan_out_buffer_13 A ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_chain14.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain14_q1 ( u_chain14.bit_reg\[0\] QN ) ( u_chain14.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( scan_out_buffer_14 Y ) + USE SIGNAL ;
    - chain14_last ( u_chain14.bit_reg\[1\] QN ) ( scan_out_buffer_14 A ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_chain15.bit_reg\[0\] SI ) + USE SIGNAL ;
    - chain15_q1 ( u_chain15.bit_reg\[0\] QN ) ( u_chain15.bit_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( scan_out_buffer_15 Y ) + USE SIGNAL ;
    - chain15_last ( u_chain15.bit_reg\[1\] QN ) ( scan_out_buffer_15 A ) + USE SIGNAL ;
END NETS
END DESIGN
