VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pru_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 103000 97000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 372 BY 1 STEP 270 0 ;
ROW ROW_1 asap7sc7p5t 1080 95310 FS DO 372 BY 1 STEP 270 0 ;
ROW ROW_2 asap7sc7p5t 1080 50040 N DO 372 BY 1 STEP 270 0 ;

COMPONENTS 12 ;
- u_memories/u_patch_bank0/u_ram fakeram_256x64 + FIXED ( 4000 30000 ) N ;
- u_memories/u_patch_bank1/u_ram fakeram_256x64 + FIXED ( 22000 30000 ) N ;
- u_memories/u_geometry_half0/u_ram fakeram7_256x32 + FIXED ( 42000 30000 ) FN ;
- u_memories/u_geometry_half1/u_ram fakeram7_256x32 + FIXED ( 52000 30000 ) N ;
- u_memories/u_attribute_half0/u_ram fakeram_256x64 + FIXED ( 64000 30000 ) FN ;
- u_memories/u_attribute_half1/u_ram fakeram_256x64 + FIXED ( 82000 30000 ) N ;
- u_output/point_data_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 40000 ) N ;
- u_output/point_valid_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 1080 ) N ;
- u_scan/chain0_first_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
- u_scan/chain0_second_q SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
- u_scan/chain0_third_q SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
- u_scan/chain1_first_q SDFHx1_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
END COMPONENTS

PINS 7 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 51500 12 ) N ;
- point_valid + NET point_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 30000 96988 ) N ;
- fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 12 50000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 20000 12 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 21000 12 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 22000 12 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 23000 12 ) N ;
END PINS

NETS 9 ;
- core_clk ( PIN core_clk ) ( u_output/point_data_q_reg CLK ) ( u_output/point_valid_q_reg CLK ) ( u_scan/chain0_first_q CLK ) ( u_scan/chain0_second_q CLK ) ( u_scan/chain0_third_q CLK ) ( u_scan/chain1_first_q CLK ) ;
- point_valid ( PIN point_valid ) ( u_output/point_valid_q_reg QN ) ;
- fill_valid ( PIN fill_valid ) ( u_output/point_valid_q_reg D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan/chain0_first_q SI ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_scan/chain1_first_q SI ) ;
- scan_en ( PIN scan_en ) ( u_scan/chain0_first_q SE ) ( u_scan/chain0_second_q SE ) ( u_scan/chain0_third_q SE ) ( u_scan/chain1_first_q SE ) ;
- chain0_first ( u_scan/chain0_first_q QN ) ( u_scan/chain0_second_q SI ) ;
- chain0_second ( u_scan/chain0_second_q QN ) ( u_scan/chain0_third_q SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_scan/chain0_third_q QN ) ;
END NETS

END DESIGN
