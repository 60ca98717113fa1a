VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN digne_orr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2091620 1172320 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4503 BY 1 STEP 460 0 ;
ROW ROW_422 unithd 10120 1158720 FS DO 4503 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - snap0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIRM ( 40480 168440 ) N ;
    - snap1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIRM ( 40480 640000 ) N ;
    - grid0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 556140 442400 ) W ;
    - grid1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 1032700 442400 ) W ;
    - code.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIRM ( 1600000 728000 ) N ;
    - rec.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIRM ( 1571360 265700 ) FS ;
    - u_front.sample_q\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 200000 50000 ) N ;
    - u_front.sample_q\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 210000 50000 ) N ;
    - u_front.mix_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 220000 50000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 230000 50000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 30940 ) N ;
    - clk_pay + NET clk_pay + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 40940 ) N ;
    - smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + FIXED ( 240130 1000 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + FIXED ( 244730 1000 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 1800000 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 2090620 50940 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 2090620 60940 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk_smp ( PIN clk_smp ) ( u_front.sample_q\[0\]$_DFF_P_ CLK ) ( u_front.sample_q\[1\]$_DFF_P_ CLK ) ( snap0.u_macro clk0 ) ( grid0.u_macro clk0 ) ( grid1.u_macro clk0 ) ( rec.u_macro clk0 ) + USE SIGNAL ;
    - clk_pay ( PIN clk_pay ) ( rec.u_macro clk1 ) + USE SIGNAL ;
    - code_rd ( code.u_macro dout1[0] ) ( u_front.mix_1 A ) + USE SIGNAL ;
    - snap_rd ( snap1.u_macro dout1[0] ) ( u_front.mix_1 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_front.sample_q\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
END NETS
END DESIGN
