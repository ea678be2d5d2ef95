# A placed BMRX floorplan with faults, which scripts/check_floorplan.py must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bmrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249858 168480 ) ;
COMPONENTS 14 ;
    - u_hist0.u_macro fakeram_256x64 + FIXED ( 6609 124320 ) FN ;
    - u_hist1.u_macro fakeram_256x64 + FIXED ( 29329 124320 ) N ;
    - u_hist2.u_macro fakeram_256x64 + FIXED ( 46049 124320 ) FN ;
    - u_hist3.u_macro fakeram_256x64 + FIXED ( 68769 124320 ) N ;
    - u_hist4.u_macro fakeram_256x64 + FIXED ( 85489 124320 ) FN ;
    - u_hist5.u_macro fakeram_256x64 + FIXED ( 108209 124320 ) N ;
    - u_hist6.u_macro fakeram_256x64 + FIXED ( 124929 124320 ) FN ;
    - u_hist7.u_macro fakeram_256x64 + FIXED ( 147649 124320 ) N ;
    - u_snap0.u_macro fakeram_256x64 + FIXED ( 164369 124320 ) N ;
    - u_snap1.u_macro fakeram_256x64 + FIXED ( 189089 124320 ) N ;
    - u_snap3.u_macro fakeram_256x64 + FIXED ( 203809 124320 ) FN ;
    - u_snap2.u_macro fakeram_256x64 + FIXED ( 226529 124320 ) S ;
    - u_out.dec_valid SDFHx1_ASAP7_75t_L + PLACED ( 30000 123000 ) N ;
    - u_lane0.capture_valid SDFHx1_ASAP7_75t_L + PLACED ( 3000 100000 ) N ;
END COMPONENTS
PINS 6 ;
    - lane0_clk + NET lane0_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 120000 ) N ;
    - lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 100000 ) N ;
    - lane0_data[17] + NET lane0_data[17] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 110000 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 12 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M8 ( -20 -20 ) ( 20 20 ) + PLACED ( 249838 60000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 12 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
