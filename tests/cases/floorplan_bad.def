# =====================================================================
# floorplan_bad.def   partition floorplan that the check must refuse
# =====================================================================
# One pin of each bus stands for the bus. Faults: soft_ram1 is mirrored,
# est_out_valid sits on the west edge, a plain flop stands in the
# keep-out of the grid delay SRAM.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dace_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98928 297000 ) ;
COMPONENTS 6 ;
    - u_soft_skew.u_soft_ram0.u_macro fakeram_256x128 + FIXED ( 58144 210816 ) N ;
    - u_soft_skew.u_soft_ram1.u_macro fakeram_256x128 + FIXED ( 81344 210816 ) FS ;
    - u_grid_delay.u_grid_ram.u_macro fakeram_256x128 + FIXED ( 81344 106512 ) N ;
    - u_est_bank.u_est_ram0.u_macro fakeram7_64x256 + FIXED ( 25084 2160 ) N ;
    - u_est_bank.u_est_ram1.u_macro fakeram7_64x256 + FIXED ( 64814 2160 ) N ;
    - u_part_egress.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 80028 150120 ) N ;
END COMPONENTS
PINS 27 ;
    - cfg_wr + NET cfg_wr + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 225000 ) N ;
    - cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 220200 ) N ;
    - cfg_wdata[0] + NET cfg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 215400 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 210600 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 205800 ) N ;
    - grid_in_valid + NET grid_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 201000 ) N ;
    - grid_in_sop + NET grid_in_sop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 196200 ) N ;
    - grid_in_pass[0] + NET grid_in_pass[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 191400 ) N ;
    - grid_in_data[0] + NET grid_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 186600 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 181800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 177000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 172200 ) N ;
    - bcast_valid + NET bcast_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 4032 296880 ) N ;
    - bcast_data[0] + NET bcast_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 6432 296880 ) N ;
    - soft_in_valid + NET soft_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 8832 296880 ) N ;
    - soft_in_sop + NET soft_in_sop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 11232 296880 ) N ;
    - soft_in_pass[0] + NET soft_in_pass[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 13632 296880 ) N ;
    - soft_in_data[0] + NET soft_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 16032 296880 ) N ;
    - grid_out_valid + NET grid_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 98808 114960 ) N ;
    - grid_out_sop + NET grid_out_sop + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 98808 111760 ) N ;
    - grid_out_pass[0] + NET grid_out_pass[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 98808 108560 ) N ;
    - grid_out_data[0] + NET grid_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 98808 105360 ) N ;
    - est_out_valid + NET est_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 145000 ) N ;
    - est_out_sow + NET est_out_sow + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 98808 98960 ) N ;
    - est_out_window[0] + NET est_out_window[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 98808 95760 ) N ;
    - est_out_dmrs_only + NET est_out_dmrs_only + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 98808 92560 ) N ;
    - est_out_data[0] + NET est_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 98808 89360 ) N ;
END PINS
END DESIGN
