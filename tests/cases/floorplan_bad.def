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
DIEAREA ( 0 0 ) ( 85104 237600 ) ;
COMPONENTS 6 ;
    - u_soft_skew.u_soft_ram0.u_macro fakeram_256x128 + FIXED ( 44320 151440 ) N ;
    - u_soft_skew.u_soft_ram1.u_macro fakeram_256x128 + FIXED ( 67520 151440 ) FS ;
    - u_grid_delay.u_grid_ram.u_macro fakeram_256x128 + FIXED ( 67520 58176 ) N ;
    - u_est_bank.u_est_ram0.u_macro fakeram7_64x256 + FIXED ( 11260 2160 ) N ;
    - u_est_bank.u_est_ram1.u_macro fakeram7_64x256 + FIXED ( 50990 2160 ) N ;
    - u_part_egress.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 66448 100170 ) N ;
END COMPONENTS
PINS 27 ;
    - cfg_wr + NET cfg_wr + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 180000 ) N ;
    - cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 175200 ) N ;
    - cfg_wdata[0] + NET cfg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 170400 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 165600 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 160800 ) N ;
    - grid_in_valid + NET grid_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 156000 ) N ;
    - grid_in_sop + NET grid_in_sop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 151200 ) N ;
    - grid_in_pass[0] + NET grid_in_pass[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 146400 ) N ;
    - grid_in_data[0] + NET grid_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 141600 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 136800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 132000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 127200 ) N ;
    - bcast_valid + NET bcast_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2016 237480 ) N ;
    - bcast_data[0] + NET bcast_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 4416 237480 ) N ;
    - soft_in_valid + NET soft_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 6816 237480 ) N ;
    - soft_in_sop + NET soft_in_sop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 9216 237480 ) N ;
    - soft_in_pass[0] + NET soft_in_pass[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 11616 237480 ) N ;
    - soft_in_data[0] + NET soft_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 14016 237480 ) N ;
    - grid_out_valid + NET grid_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 84984 120016 ) N ;
    - grid_out_sop + NET grid_out_sop + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 84984 116816 ) N ;
    - grid_out_pass[0] + NET grid_out_pass[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 84984 113616 ) N ;
    - grid_out_data[0] + NET grid_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 84984 110416 ) N ;
    - est_out_valid + NET est_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 100000 ) N ;
    - est_out_sow + NET est_out_sow + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 84984 104016 ) N ;
    - est_out_window[0] + NET est_out_window[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 84984 100816 ) N ;
    - est_out_dmrs_only + NET est_out_dmrs_only + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 84984 97616 ) N ;
    - est_out_data[0] + NET est_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 84984 94416 ) N ;
END PINS
END DESIGN
