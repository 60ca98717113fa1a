# Written by make_case in this folder: edit that and run it again
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN digne_orr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2179480 1221280 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4694 BY 1 STEP 460 0 ;
ROW ROW_440 unithd 10120 1207680 N DO 4694 BY 1 STEP 460 0 ;
COMPONENTS 49 ;
    - snap0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 40480 216740 ) N ;
    - snap1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 40480 727340 ) N ;
    - grid0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 556140 490700 ) W ;
    - grid1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1032700 490700 ) FW ;
    - code.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1659220 776300 ) N ;
    - rec.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1659220 314000 ) FS ;
    - u_front.sample_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 300000 100640 ) N ;
    - u_core.feed_0 sky130_fd_sc_hd__inv_1 + PLACED ( 300000 97920 ) N ;
    - u_front.sample_q\[1\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 360000 100640 ) N ;
    - u_core.feed_1 sky130_fd_sc_hd__inv_1 + PLACED ( 360000 97920 ) N ;
    - u_front.sample_q\[2\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 420000 100640 ) N ;
    - u_core.feed_2 sky130_fd_sc_hd__inv_1 + PLACED ( 420000 97920 ) N ;
    - u_front.sample_q\[3\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 480000 100640 ) N ;
    - u_core.feed_3 sky130_fd_sc_hd__inv_1 + PLACED ( 480000 97920 ) N ;
    - u_front.sample_q\[4\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 540000 100640 ) N ;
    - u_core.feed_4 sky130_fd_sc_hd__inv_1 + PLACED ( 540000 97920 ) N ;
    - u_front.sample_q\[5\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 600000 100640 ) N ;
    - u_core.feed_5 sky130_fd_sc_hd__inv_1 + PLACED ( 600000 97920 ) N ;
    - u_front.sample_q\[6\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 660000 100640 ) N ;
    - u_core.feed_6 sky130_fd_sc_hd__inv_1 + PLACED ( 660000 97920 ) N ;
    - u_front.sample_q\[7\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 720000 100640 ) N ;
    - u_core.feed_7 sky130_fd_sc_hd__inv_1 + PLACED ( 720000 97920 ) N ;
    - u_front.sample_q\[8\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 780000 100640 ) N ;
    - u_core.feed_8 sky130_fd_sc_hd__inv_1 + PLACED ( 780000 97920 ) N ;
    - u_front.sample_q\[9\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 840000 100640 ) N ;
    - u_core.feed_9 sky130_fd_sc_hd__inv_1 + PLACED ( 840000 97920 ) N ;
    - u_front.sample_q\[10\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 900000 100640 ) N ;
    - u_core.feed_10 sky130_fd_sc_hd__inv_1 + PLACED ( 900000 97920 ) N ;
    - u_front.sample_q\[11\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 960000 100640 ) N ;
    - u_core.feed_11 sky130_fd_sc_hd__inv_1 + PLACED ( 960000 97920 ) N ;
    - u_apb.addr_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1020000 100640 ) N ;
    - u_core.feed_12 sky130_fd_sc_hd__inv_1 + PLACED ( 1020000 97920 ) N ;
    - u_apb.addr_q\[1\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1080000 100640 ) N ;
    - u_core.feed_13 sky130_fd_sc_hd__inv_1 + PLACED ( 1080000 97920 ) N ;
    - u_link.word_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1140000 100640 ) N ;
    - u_core.feed_14 sky130_fd_sc_hd__inv_1 + PLACED ( 1140000 97920 ) N ;
    - u_time.count_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1200000 100640 ) N ;
    - u_core.feed_15 sky130_fd_sc_hd__inv_1 + PLACED ( 1200000 97920 ) N ;
    - u_track.lock_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1300000 160480 ) N ;
    - u_track.lock_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1330000 160480 ) N ;
    - u_track.lock_next sky130_fd_sc_hd__nand2_1 + PLACED ( 1290000 163200 ) N ;
    - spare_g00_tie sky130_fd_sc_hd__conb_1 + PLACED ( 700000 100640 ) N ;
    - spare_g00_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 703000 100640 ) N ;
    - spare_g00_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 706000 100640 ) N ;
    - spare_clk_smp_00_tie sky130_fd_sc_hd__conb_1 + PLACED ( 900000 100640 ) N ;
    - spare_clk_smp_00_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 903000 100640 ) N ;
    - spare_clk_smp_00_dfxtp_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 913000 100640 ) N ;
    - spare_clk_apb_00_sdfxtp_1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1800000 100640 ) N ;
    - spare_clk_apb_00_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1812000 100640 ) N ;
END COMPONENTS
PINS 206 ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 200000 1000 ) N ;
    - smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 208000 1000 ) N ;
    - smp_data[2] + NET smp_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 216000 1000 ) N ;
    - smp_data[3] + NET smp_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 224000 1000 ) N ;
    - smp_data[4] + NET smp_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 232000 1000 ) N ;
    - smp_data[5] + NET smp_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 240000 1000 ) N ;
    - smp_data[6] + NET smp_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 248000 1000 ) N ;
    - smp_data[7] + NET smp_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 256000 1000 ) N ;
    - smp_data[8] + NET smp_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 264000 1000 ) N ;
    - smp_data[9] + NET smp_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 272000 1000 ) N ;
    - smp_data[10] + NET smp_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 280000 1000 ) N ;
    - smp_data[11] + NET smp_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 288000 1000 ) N ;
    - smp_data[12] + NET smp_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 296000 1000 ) N ;
    - smp_data[13] + NET smp_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 304000 1000 ) N ;
    - smp_data[14] + NET smp_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 312000 1000 ) N ;
    - smp_data[15] + NET smp_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 320000 1000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 328000 1000 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 336000 1000 ) N ;
    - apb_paddr[1] + NET apb_paddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 344000 1000 ) N ;
    - apb_paddr[2] + NET apb_paddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 352000 1000 ) N ;
    - apb_paddr[3] + NET apb_paddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 360000 1000 ) N ;
    - apb_paddr[4] + NET apb_paddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 368000 1000 ) N ;
    - apb_paddr[5] + NET apb_paddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 376000 1000 ) N ;
    - apb_paddr[6] + NET apb_paddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 384000 1000 ) N ;
    - apb_paddr[7] + NET apb_paddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 392000 1000 ) N ;
    - apb_paddr[8] + NET apb_paddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 400000 1000 ) N ;
    - apb_paddr[9] + NET apb_paddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 408000 1000 ) N ;
    - apb_paddr[10] + NET apb_paddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 416000 1000 ) N ;
    - apb_paddr[11] + NET apb_paddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 424000 1000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 432000 1000 ) N ;
    - apb_penable + NET apb_penable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 440000 1000 ) N ;
    - apb_pwrite + NET apb_pwrite + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 448000 1000 ) N ;
    - apb_pwdata[0] + NET apb_pwdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 456000 1000 ) N ;
    - apb_pwdata[1] + NET apb_pwdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 464000 1000 ) N ;
    - apb_pwdata[2] + NET apb_pwdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 472000 1000 ) N ;
    - apb_pwdata[3] + NET apb_pwdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 480000 1000 ) N ;
    - apb_pwdata[4] + NET apb_pwdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 488000 1000 ) N ;
    - apb_pwdata[5] + NET apb_pwdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 496000 1000 ) N ;
    - apb_pwdata[6] + NET apb_pwdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 504000 1000 ) N ;
    - apb_pwdata[7] + NET apb_pwdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 512000 1000 ) N ;
    - apb_pwdata[8] + NET apb_pwdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 520000 1000 ) N ;
    - apb_pwdata[9] + NET apb_pwdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 528000 1000 ) N ;
    - apb_pwdata[10] + NET apb_pwdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 536000 1000 ) N ;
    - apb_pwdata[11] + NET apb_pwdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 544000 1000 ) N ;
    - apb_pwdata[12] + NET apb_pwdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 552000 1000 ) N ;
    - apb_pwdata[13] + NET apb_pwdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 560000 1000 ) N ;
    - apb_pwdata[14] + NET apb_pwdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 568000 1000 ) N ;
    - apb_pwdata[15] + NET apb_pwdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 576000 1000 ) N ;
    - apb_pwdata[16] + NET apb_pwdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 584000 1000 ) N ;
    - apb_pwdata[17] + NET apb_pwdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 592000 1000 ) N ;
    - apb_pwdata[18] + NET apb_pwdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 600000 1000 ) N ;
    - apb_pwdata[19] + NET apb_pwdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 608000 1000 ) N ;
    - apb_pwdata[20] + NET apb_pwdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 616000 1000 ) N ;
    - apb_pwdata[21] + NET apb_pwdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 624000 1000 ) N ;
    - apb_pwdata[22] + NET apb_pwdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 632000 1000 ) N ;
    - apb_pwdata[23] + NET apb_pwdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 640000 1000 ) N ;
    - apb_pwdata[24] + NET apb_pwdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 648000 1000 ) N ;
    - apb_pwdata[25] + NET apb_pwdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 656000 1000 ) N ;
    - apb_pwdata[26] + NET apb_pwdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 664000 1000 ) N ;
    - apb_pwdata[27] + NET apb_pwdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 672000 1000 ) N ;
    - apb_pwdata[28] + NET apb_pwdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 680000 1000 ) N ;
    - apb_pwdata[29] + NET apb_pwdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 688000 1000 ) N ;
    - apb_pwdata[30] + NET apb_pwdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 696000 1000 ) N ;
    - apb_pwdata[31] + NET apb_pwdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 704000 1000 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 712000 1000 ) N ;
    - apb_prdata[1] + NET apb_prdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 720000 1000 ) N ;
    - apb_prdata[2] + NET apb_prdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 728000 1000 ) N ;
    - apb_prdata[3] + NET apb_prdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 736000 1000 ) N ;
    - apb_prdata[4] + NET apb_prdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 744000 1000 ) N ;
    - apb_prdata[5] + NET apb_prdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 752000 1000 ) N ;
    - apb_prdata[6] + NET apb_prdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 760000 1000 ) N ;
    - apb_prdata[7] + NET apb_prdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 768000 1000 ) N ;
    - apb_prdata[8] + NET apb_prdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 776000 1000 ) N ;
    - apb_prdata[9] + NET apb_prdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 784000 1000 ) N ;
    - apb_prdata[10] + NET apb_prdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 792000 1000 ) N ;
    - apb_prdata[11] + NET apb_prdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 800000 1000 ) N ;
    - apb_prdata[12] + NET apb_prdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 808000 1000 ) N ;
    - apb_prdata[13] + NET apb_prdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 816000 1000 ) N ;
    - apb_prdata[14] + NET apb_prdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 824000 1000 ) N ;
    - apb_prdata[15] + NET apb_prdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 832000 1000 ) N ;
    - apb_prdata[16] + NET apb_prdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 840000 1000 ) N ;
    - apb_prdata[17] + NET apb_prdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 848000 1000 ) N ;
    - apb_prdata[18] + NET apb_prdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 856000 1000 ) N ;
    - apb_prdata[19] + NET apb_prdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 864000 1000 ) N ;
    - apb_prdata[20] + NET apb_prdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 872000 1000 ) N ;
    - apb_prdata[21] + NET apb_prdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 880000 1000 ) N ;
    - apb_prdata[22] + NET apb_prdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 888000 1000 ) N ;
    - apb_prdata[23] + NET apb_prdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 896000 1000 ) N ;
    - apb_prdata[24] + NET apb_prdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 904000 1000 ) N ;
    - apb_prdata[25] + NET apb_prdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 912000 1000 ) N ;
    - apb_prdata[26] + NET apb_prdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 920000 1000 ) N ;
    - apb_prdata[27] + NET apb_prdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 928000 1000 ) N ;
    - apb_prdata[28] + NET apb_prdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 936000 1000 ) N ;
    - apb_prdata[29] + NET apb_prdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 944000 1000 ) N ;
    - apb_prdata[30] + NET apb_prdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 952000 1000 ) N ;
    - apb_prdata[31] + NET apb_prdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 960000 1000 ) N ;
    - apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 968000 1000 ) N ;
    - apb_pslverr + NET apb_pslverr + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 976000 1000 ) N ;
    - rec_data[0] + NET rec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 984000 1000 ) N ;
    - rec_data[1] + NET rec_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 992000 1000 ) N ;
    - rec_data[2] + NET rec_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000000 1000 ) N ;
    - rec_data[3] + NET rec_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1008000 1000 ) N ;
    - rec_data[4] + NET rec_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1016000 1000 ) N ;
    - rec_data[5] + NET rec_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1024000 1000 ) N ;
    - rec_data[6] + NET rec_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1032000 1000 ) N ;
    - rec_data[7] + NET rec_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1040000 1000 ) N ;
    - rec_data[8] + NET rec_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1048000 1000 ) N ;
    - rec_data[9] + NET rec_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1056000 1000 ) N ;
    - rec_data[10] + NET rec_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1064000 1000 ) N ;
    - rec_data[11] + NET rec_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1072000 1000 ) N ;
    - rec_data[12] + NET rec_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1080000 1000 ) N ;
    - rec_data[13] + NET rec_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1088000 1000 ) N ;
    - rec_data[14] + NET rec_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1096000 1000 ) N ;
    - rec_data[15] + NET rec_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1104000 1000 ) N ;
    - rec_data[16] + NET rec_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1112000 1000 ) N ;
    - rec_data[17] + NET rec_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1120000 1000 ) N ;
    - rec_data[18] + NET rec_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1128000 1000 ) N ;
    - rec_data[19] + NET rec_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1136000 1000 ) N ;
    - rec_data[20] + NET rec_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1144000 1000 ) N ;
    - rec_data[21] + NET rec_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1152000 1000 ) N ;
    - rec_data[22] + NET rec_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1160000 1000 ) N ;
    - rec_data[23] + NET rec_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1168000 1000 ) N ;
    - rec_data[24] + NET rec_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1176000 1000 ) N ;
    - rec_data[25] + NET rec_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1184000 1000 ) N ;
    - rec_data[26] + NET rec_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1192000 1000 ) N ;
    - rec_data[27] + NET rec_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1200000 1000 ) N ;
    - rec_data[28] + NET rec_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1208000 1000 ) N ;
    - rec_data[29] + NET rec_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1216000 1000 ) N ;
    - rec_data[30] + NET rec_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1224000 1000 ) N ;
    - rec_data[31] + NET rec_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1232000 1000 ) N ;
    - rec_data[32] + NET rec_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1240000 1000 ) N ;
    - rec_data[33] + NET rec_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1248000 1000 ) N ;
    - rec_data[34] + NET rec_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1256000 1000 ) N ;
    - rec_data[35] + NET rec_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1264000 1000 ) N ;
    - rec_data[36] + NET rec_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1272000 1000 ) N ;
    - rec_data[37] + NET rec_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1280000 1000 ) N ;
    - rec_data[38] + NET rec_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1288000 1000 ) N ;
    - rec_data[39] + NET rec_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1296000 1000 ) N ;
    - rec_data[40] + NET rec_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1304000 1000 ) N ;
    - rec_data[41] + NET rec_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1312000 1000 ) N ;
    - rec_data[42] + NET rec_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1320000 1000 ) N ;
    - rec_data[43] + NET rec_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1328000 1000 ) N ;
    - rec_data[44] + NET rec_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1336000 1000 ) N ;
    - rec_data[45] + NET rec_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1344000 1000 ) N ;
    - rec_data[46] + NET rec_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1352000 1000 ) N ;
    - rec_data[47] + NET rec_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1360000 1000 ) N ;
    - rec_data[48] + NET rec_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1368000 1000 ) N ;
    - rec_data[49] + NET rec_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1376000 1000 ) N ;
    - rec_data[50] + NET rec_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1384000 1000 ) N ;
    - rec_data[51] + NET rec_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1392000 1000 ) N ;
    - rec_data[52] + NET rec_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1400000 1000 ) N ;
    - rec_data[53] + NET rec_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1408000 1000 ) N ;
    - rec_data[54] + NET rec_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1416000 1000 ) N ;
    - rec_data[55] + NET rec_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1424000 1000 ) N ;
    - rec_data[56] + NET rec_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1432000 1000 ) N ;
    - rec_data[57] + NET rec_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1440000 1000 ) N ;
    - rec_data[58] + NET rec_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1448000 1000 ) N ;
    - rec_data[59] + NET rec_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1456000 1000 ) N ;
    - rec_data[60] + NET rec_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1464000 1000 ) N ;
    - rec_data[61] + NET rec_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1472000 1000 ) N ;
    - rec_data[62] + NET rec_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1480000 1000 ) N ;
    - rec_data[63] + NET rec_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1488000 1000 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1496000 1000 ) N ;
    - rec_ready + NET rec_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1504000 1000 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 30000 ) N ;
    - rst_smp_n + NET rst_smp_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 38000 ) N ;
    - clk_ref + NET clk_ref + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 46000 ) N ;
    - rst_ref_n + NET rst_ref_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 54000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 62000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 70000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 78000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 86000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 94000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 102000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 110000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 118000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 126000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 134000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 142000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 150000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 158000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 166000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 174000 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 182000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 190000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1000 198000 ) N ;
    - clk_pay + NET clk_pay + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 30000 ) N ;
    - rst_pay_n + NET rst_pay_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 38000 ) N ;
    - clk_apb + NET clk_apb + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 46000 ) N ;
    - rst_apb_n + NET rst_apb_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 54000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 62000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 70000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 78000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 86000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 94000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 102000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 110000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 118000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 126000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 134000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 142000 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 150000 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 158000 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 166000 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 174000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + FIXED ( 2178480 182000 ) N ;
END PINS
NETS 64 ;
    - clk_smp ( PIN clk_smp ) ( u_front.sample_q\[0\] CLK ) ( u_front.sample_q\[1\] CLK ) ( u_front.sample_q\[2\] CLK ) ( u_front.sample_q\[3\] CLK ) ( u_front.sample_q\[4\] CLK ) ( u_front.sample_q\[5\] CLK ) ( u_front.sample_q\[6\] CLK ) ( u_front.sample_q\[7\] CLK ) ( u_front.sample_q\[8\] CLK ) ( u_front.sample_q\[9\] CLK ) ( u_front.sample_q\[10\] CLK ) ( u_front.sample_q\[11\] CLK ) ( u_track.lock_q CLK ) + USE SIGNAL ;
    - rst_smp_n ( PIN rst_smp_n ) ( u_track.lock_q RESET_B ) ( PIN rst_smp_n ) + USE SIGNAL ;
    - clk_ref ( PIN clk_ref ) ( u_time.count_q\[0\] CLK ) + USE SIGNAL ;
    - rst_ref_n ( PIN rst_ref_n ) + USE SIGNAL ;
    - clk_pay ( PIN clk_pay ) ( u_link.word_q\[0\] CLK ) + USE SIGNAL ;
    - rst_pay_n ( PIN rst_pay_n ) + USE SIGNAL ;
    - clk_apb ( PIN clk_apb ) ( u_apb.addr_q\[0\] CLK ) ( u_apb.addr_q\[1\] CLK ) + USE SIGNAL ;
    - rst_apb_n ( PIN rst_apb_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_front.sample_q\[0\] SCE ) ( u_front.sample_q\[1\] SCE ) ( u_front.sample_q\[2\] SCE ) ( u_front.sample_q\[3\] SCE ) ( u_front.sample_q\[4\] SCE ) ( u_front.sample_q\[5\] SCE ) ( u_front.sample_q\[6\] SCE ) ( u_front.sample_q\[7\] SCE ) ( u_front.sample_q\[8\] SCE ) ( u_front.sample_q\[9\] SCE ) ( u_front.sample_q\[10\] SCE ) ( u_front.sample_q\[11\] SCE ) ( u_apb.addr_q\[0\] SCE ) ( u_apb.addr_q\[1\] SCE ) ( u_link.word_q\[0\] SCE ) ( u_time.count_q\[0\] SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_front.sample_q\[0\] SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_front.sample_q\[0\] Q ) + USE SIGNAL ;
    - chain_d_0 ( u_front.sample_q\[0\] D ) ( u_core.feed_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_front.sample_q\[1\] SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_front.sample_q\[1\] Q ) + USE SIGNAL ;
    - chain_d_1 ( u_front.sample_q\[1\] D ) ( u_core.feed_1 Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_front.sample_q\[2\] SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_front.sample_q\[2\] Q ) + USE SIGNAL ;
    - chain_d_2 ( u_front.sample_q\[2\] D ) ( u_core.feed_2 Y ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_front.sample_q\[3\] SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_front.sample_q\[3\] Q ) + USE SIGNAL ;
    - chain_d_3 ( u_front.sample_q\[3\] D ) ( u_core.feed_3 Y ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_front.sample_q\[4\] SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_front.sample_q\[4\] Q ) + USE SIGNAL ;
    - chain_d_4 ( u_front.sample_q\[4\] D ) ( u_core.feed_4 Y ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_front.sample_q\[5\] SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_front.sample_q\[5\] Q ) + USE SIGNAL ;
    - chain_d_5 ( u_front.sample_q\[5\] D ) ( u_core.feed_5 Y ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_front.sample_q\[6\] SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_front.sample_q\[6\] Q ) + USE SIGNAL ;
    - chain_d_6 ( u_front.sample_q\[6\] D ) ( u_core.feed_6 Y ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_front.sample_q\[7\] SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_front.sample_q\[7\] Q ) + USE SIGNAL ;
    - chain_d_7 ( u_front.sample_q\[7\] D ) ( u_core.feed_7 Y ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_front.sample_q\[8\] SCD ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_front.sample_q\[8\] Q ) + USE SIGNAL ;
    - chain_d_8 ( u_front.sample_q\[8\] D ) ( u_core.feed_8 Y ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_front.sample_q\[9\] SCD ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_front.sample_q\[9\] Q ) + USE SIGNAL ;
    - chain_d_9 ( u_front.sample_q\[9\] D ) ( u_core.feed_9 Y ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_front.sample_q\[10\] SCD ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_front.sample_q\[10\] Q ) + USE SIGNAL ;
    - chain_d_10 ( u_front.sample_q\[10\] D ) ( u_core.feed_10 Y ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_front.sample_q\[11\] SCD ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_front.sample_q\[11\] Q ) + USE SIGNAL ;
    - chain_d_11 ( u_front.sample_q\[11\] D ) ( u_core.feed_11 Y ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_apb.addr_q\[0\] SCD ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_apb.addr_q\[0\] Q ) + USE SIGNAL ;
    - chain_d_12 ( u_apb.addr_q\[0\] D ) ( u_core.feed_12 Y ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_apb.addr_q\[1\] SCD ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_apb.addr_q\[1\] Q ) + USE SIGNAL ;
    - chain_d_13 ( u_apb.addr_q\[1\] D ) ( u_core.feed_13 Y ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_link.word_q\[0\] SCD ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_link.word_q\[0\] Q ) + USE SIGNAL ;
    - chain_d_14 ( u_link.word_q\[0\] D ) ( u_core.feed_14 Y ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_time.count_q\[0\] SCD ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_time.count_q\[0\] Q ) + USE SIGNAL ;
    - chain_d_15 ( u_time.count_q\[0\] D ) ( u_core.feed_15 Y ) + USE SIGNAL ;
    - lock_d ( u_track.lock_q D ) ( u_track.lock_next Y ) + USE SIGNAL ;
    - scan_tie_lo ( u_track.lock_q SCD ) ( u_track.lock_q SCE ) ( u_track.lock_tie LO ) + USE SIGNAL ;
    - lock_q ( u_track.lock_q Q ) ( u_track.lock_next A ) ( u_track.lock_next B ) + USE SIGNAL ;
    - spare_g00_lo ( spare_g00_tie LO ) ( spare_g00_nand2_1 A ) ( spare_g00_nand2_1 B ) ( spare_g00_inv_2 A ) + USE SIGNAL ;
    - spare_clk_smp_00_lo ( spare_clk_smp_00_tie LO ) ( spare_clk_smp_00_dfrtp_1 CLK ) ( spare_clk_smp_00_dfrtp_1 D ) ( spare_clk_smp_00_dfxtp_1 CLK ) ( spare_clk_smp_00_dfxtp_1 D ) + USE SIGNAL ;
    - spare_clk_smp_00_hi ( spare_clk_smp_00_tie HI ) ( spare_clk_smp_00_dfrtp_1 RESET_B ) + USE SIGNAL ;
    - spare_clk_apb_00_lo ( spare_clk_apb_00_sdfxtp_1 CLK ) ( spare_clk_apb_00_sdfxtp_1 D ) ( spare_clk_apb_00_sdfxtp_1 SCD ) ( spare_clk_apb_00_sdfxtp_1 SCE ) ( spare_clk_apb_00_tie LO ) + USE SIGNAL ;
END NETS
END DESIGN
