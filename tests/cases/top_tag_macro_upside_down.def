# A placed top whose tag macro for way 3 of copy 0 is turned upside down (S), against the N or FN that its pins need.
# Standard cells, nets and most ports are left out; the floorplan check must fail on this macro alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 510708 510708 ) ;
ROW ROW_485_1 asap7sc7p5t 1080 132030 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_1395_3 asap7sc7p5t 502794 377730 FS DO 126 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - g_pipe\[0\].u_tag_pipe.g_way\[0\].u_tag.u_macro fakeram7_256x34 + FIXED ( 32400 260784 ) FN ;
    - g_pipe\[0\].u_tag_pipe.g_way\[1\].u_tag.u_macro fakeram7_256x34 + FIXED ( 53330 260784 ) N ;
    - g_pipe\[0\].u_tag_pipe.g_way\[2\].u_tag.u_macro fakeram7_256x34 + FIXED ( 64420 260784 ) FN ;
    - g_pipe\[0\].u_tag_pipe.g_way\[3\].u_tag.u_macro fakeram7_256x34 + FIXED ( 85350 260784 ) S ;
    - g_pipe\[0\].u_tag_pipe.g_way\[4\].u_tag.u_macro fakeram7_256x34 + FIXED ( 96440 260784 ) FN ;
    - g_pipe\[0\].u_tag_pipe.g_way\[5\].u_tag.u_macro fakeram7_256x34 + FIXED ( 117370 260784 ) N ;
    - g_pipe\[0\].u_tag_pipe.g_way\[6\].u_tag.u_macro fakeram7_256x34 + FIXED ( 128460 260784 ) FN ;
    - g_pipe\[0\].u_tag_pipe.g_way\[7\].u_tag.u_macro fakeram7_256x34 + FIXED ( 149390 260784 ) N ;
    - g_pipe\[1\].u_tag_pipe.g_way\[0\].u_tag.u_macro fakeram7_256x34 + FIXED ( 32400 207984 ) FN ;
    - g_pipe\[1\].u_tag_pipe.g_way\[1\].u_tag.u_macro fakeram7_256x34 + FIXED ( 53330 207984 ) N ;
    - g_pipe\[1\].u_tag_pipe.g_way\[2\].u_tag.u_macro fakeram7_256x34 + FIXED ( 64420 207984 ) FN ;
    - g_pipe\[1\].u_tag_pipe.g_way\[3\].u_tag.u_macro fakeram7_256x34 + FIXED ( 85350 207984 ) N ;
    - g_pipe\[1\].u_tag_pipe.g_way\[4\].u_tag.u_macro fakeram7_256x34 + FIXED ( 96440 207984 ) FN ;
    - g_pipe\[1\].u_tag_pipe.g_way\[5\].u_tag.u_macro fakeram7_256x34 + FIXED ( 117370 207984 ) N ;
    - g_pipe\[1\].u_tag_pipe.g_way\[6\].u_tag.u_macro fakeram7_256x34 + FIXED ( 128460 207984 ) FN ;
    - g_pipe\[1\].u_tag_pipe.g_way\[7\].u_tag.u_macro fakeram7_256x34 + FIXED ( 149390 207984 ) N ;
    - u_part0 l1d_part + FIXED ( 10032 379208 ) N ;
    - u_part1 l1d_part + FIXED ( 10032 10000 ) FS ;
    - u_part2 l1d_part + FIXED ( 260400 379208 ) N ;
    - u_part3 l1d_part + FIXED ( 260400 10000 ) FS ;
END COMPONENTS
PINS 10 ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 29052 250 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 290892 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 259596 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 26460 250 ) N ;
    - inv_ready + NET inv_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 273516 ) N ;
    - ld0_req_valid + NET ld0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 308556 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 290556 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 135372 250 ) N ;
    - tap_tdo + NET tap_tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 25164 250 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 19980 250 ) N ;
END PINS
END DESIGN
