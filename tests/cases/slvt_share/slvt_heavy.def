# Deliberate bad input: four of ten logic cells are SLVT, over the 35% limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - inv_1 INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - buf_0 BUFx4_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - ao_0 AO21x1_ASAP7_75t_R + PLACED ( 4860 270 ) FS ;
    - inv_3 INVx1_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
END COMPONENTS
END DESIGN
