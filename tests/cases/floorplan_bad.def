# Deliberately bad floorplan for check_floorplan.py: the die is 1.977:1 and
# 67,733 um2, bank 3 is mirrored, a flop sits in the keep-out of the low row
# macro, and s_axis_tvalid is on the east edge. Its report, floorplan_bad.rpt,
# has the netlist filling 55.8% of the core.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rlnc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 365904 185112 ) ;
COMPONENTS 21 ;
    - u_store.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 4536 98952 ) FN ;
    - u_store.g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 31256 98952 ) N ;
    - u_store.g_bank\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 48024 98952 ) FN ;
    - u_store.g_bank\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 74744 98952 ) FN ;
    - u_store.g_bank\[4\].u_sram.u_macro fakeram_256x128 + FIXED ( 91512 98952 ) FN ;
    - u_store.g_bank\[5\].u_sram.u_macro fakeram_256x128 + FIXED ( 118232 98952 ) N ;
    - u_store.g_bank\[6\].u_sram.u_macro fakeram_256x128 + FIXED ( 135000 98952 ) FN ;
    - u_store.g_bank\[7\].u_sram.u_macro fakeram_256x128 + FIXED ( 161720 98952 ) N ;
    - u_store.g_bank\[8\].u_sram.u_macro fakeram_256x128 + FIXED ( 178488 98952 ) FN ;
    - u_store.g_bank\[9\].u_sram.u_macro fakeram_256x128 + FIXED ( 205208 98952 ) N ;
    - u_store.g_bank\[10\].u_sram.u_macro fakeram_256x128 + FIXED ( 221976 98952 ) FN ;
    - u_store.g_bank\[11\].u_sram.u_macro fakeram_256x128 + FIXED ( 248696 98952 ) N ;
    - u_store.g_bank\[12\].u_sram.u_macro fakeram_256x128 + FIXED ( 265464 98952 ) FN ;
    - u_store.g_bank\[13\].u_sram.u_macro fakeram_256x128 + FIXED ( 292184 98952 ) N ;
    - u_store.g_bank\[14\].u_sram.u_macro fakeram_256x128 + FIXED ( 308952 98952 ) FN ;
    - u_store.g_bank\[15\].u_sram.u_macro fakeram_256x128 + FIXED ( 335672 98952 ) N ;
    - u_row_memory.u_sram_low.u_macro fakeram7_64x256 + FIXED ( 72376 20160 ) FN ;
    - u_row_memory.u_sram_high.u_macro fakeram7_64x256 + FIXED ( 145626 20160 ) N ;
    - u_ingress.valid_q SDFHx1_ASAP7_75t_R + FIXED ( 22376 40500 ) N ;
    - u_eliminator.factor_q SDFHx1_ASAP7_75t_R + FIXED ( 106376 40500 ) N ;
    - u_egress.valid_q SDFHx1_ASAP7_75t_R + FIXED ( 342376 40500 ) N ;
END COMPONENTS
PINS 5 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 30000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 365904 31000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 365904 30000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 180000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 0 ) N ;
END PINS
NETS 1 ;
    - scan_en ( PIN scan_en ) ( u_ingress.valid_q SE ) ( u_eliminator.factor_q SE ) ( u_egress.valid_q SE ) ;
END NETS
END DESIGN
