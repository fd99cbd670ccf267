# =====================================================================
# slvt_one_cell.def   placement with one SLVT cell, for the SLVT counter
# =====================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_one_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 3 ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 1620 270 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
END COMPONENTS
END DESIGN
