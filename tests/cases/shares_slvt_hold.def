VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shares_slvt_hold ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
- u_and0 AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_and1 AND2x2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- u_nand0 NAND2xp5_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- u_inv0 INVx2_ASAP7_75t_SL + PLACED ( 0 1080 ) FS ;
- u_inv1 INVx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) FS ;
- u_inv2 INVx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) FS ;
- hold1 HB4xp67_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
- hold2 HB4xp67_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
- u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
END COMPONENTS
END DESIGN
