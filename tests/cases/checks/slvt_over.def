# ============================================================================
# slvt_over.def: placed cells with 40% SLVT
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - fill_stage_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - fill_stage_1 SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - repeater_0 BUFx4_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - repeater_1 BUFx4_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - repeater_2 BUFx4_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - select_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 270 ) FS ;
    - select_1 NAND2xp5_ASAP7_75t_L + PLACED ( 2000 270 ) FS ;
    - select_2 INVx2_ASAP7_75t_R + PLACED ( 3000 270 ) FS ;
    - select_3 INVx2_ASAP7_75t_R + PLACED ( 4000 270 ) FS ;
    - select_4 AND2x2_ASAP7_75t_R + PLACED ( 5000 270 ) FS ;
END COMPONENTS
END DESIGN
