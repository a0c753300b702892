# ============================================================================
# floorplan_bad_slice.def: slice floorplan that the check must reject
# ============================================================================
# Faults: core 1's even SRAM turned R0, fill_in_data[1] on the east edge,
# fill_out_data[0] below its west partner, a plain flip-flop left unscanned,
# a 10 um row beside an SRAM and a die too small for its SRAMs at 52%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176148 132000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3262 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 3262 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 36072 60750 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_core0.u_sram_even.u_ram fakeram7_64x256 + FIXED ( 810 104230 ) S ;
    - u_core0.u_sram_odd.u_ram fakeram7_64x256 + FIXED ( 54054 104230 ) FS ;
    - u_core1.u_sram_even.u_ram fakeram7_64x256 + FIXED ( 88776 104230 ) N ;
    - u_core1.u_sram_odd.u_ram fakeram7_64x256 + FIXED ( 142074 104230 ) FS ;
    - u_core2.u_sram_even.u_ram fakeram7_64x256 + FIXED ( 810 8000 ) FN ;
    - u_core2.u_sram_odd.u_ram fakeram7_64x256 + FIXED ( 54054 8000 ) N ;
    - u_core3.u_sram_even.u_ram fakeram7_64x256 + FIXED ( 88776 8000 ) FN ;
    - u_core3.u_sram_odd.u_ram fakeram7_64x256 + FIXED ( 142074 8000 ) N ;
    - u_fill.data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20034 70200 ) N ;
    - u_fill.data_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 22032 70200 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 36072 60750 ) N ;
END COMPONENTS
PINS 6 ;
    - fill_in_data[0] + NET fill_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 60492 ) N ;
    - fill_out_data[0] + NET fill_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 176148 60396 ) N ;
    - fill_in_data[1] + NET fill_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 176148 60528 ) N ;
    - core0_cmd_valid + NET core0_cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20028 159030 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 88044 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 88524 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M5 120 + SHAPE STRIPE ( 300 0 ) ( 300 159030 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M5 120 + SHAPE STRIPE ( 492 0 ) ( 492 159030 ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - fill_in_data[0] ( PIN fill_in_data[0] ) ( u_fill.data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - q0 ( u_fill.data_q\[0\]$_DFF_P_ QN ) ( u_fill.data_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_fill.data_q\[0\]$_DFF_P_ CLK ) ( u_fill.data_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
