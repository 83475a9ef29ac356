# after the routed repair: rebuffer1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN home_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 42 ;
    - u_pending.u_table fakeregfile_32x46 + FIXED ( 22000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - u_queue.entry_valid_reg[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_queue.entry_valid_reg[1] DFFHQNx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - u_queue.entry_valid_reg[2] DFFHQNx1_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - u_queue.entry_valid_reg[3] DFFHQNx1_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
    - u_queue.entry_valid_reg[4] DFFHQNx1_ASAP7_75t_R + PLACED ( 6264 1350 ) FS ;
    - u_queue.entry_valid_reg[5] DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1350 ) FS ;
    - u_queue.entry_valid_reg[6] DFFHQNx1_ASAP7_75t_R + PLACED ( 8856 1350 ) FS ;
    - u_queue.entry_valid_reg[7] DFFHQNx1_ASAP7_75t_R + PLACED ( 10152 1350 ) FS ;
    - _101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1404 1620 ) N ;
    - _103_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1728 1620 ) N ;
    - _104_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2052 1620 ) N ;
    - _105_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2376 1620 ) N ;
    - _111_ INVx2_ASAP7_75t_SL + PLACED ( 3240 1620 ) N ;
    - _112_ INVx2_ASAP7_75t_SL + PLACED ( 3564 1620 ) N ;
    - _113_ INVx2_ASAP7_75t_SL + PLACED ( 3888 1620 ) N ;
    - _114_ INVx2_ASAP7_75t_SL + PLACED ( 4212 1620 ) N ;
    - _121_ BUFx2_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - _122_ BUFx2_ASAP7_75t_R + PLACED ( 1512 1890 ) FS ;
    - _123_ BUFx2_ASAP7_75t_R + PLACED ( 1944 1890 ) FS ;
    - _124_ BUFx2_ASAP7_75t_R + PLACED ( 2376 1890 ) FS ;
    - _125_ BUFx2_ASAP7_75t_R + PLACED ( 2808 1890 ) FS ;
    - _126_ BUFx2_ASAP7_75t_R + PLACED ( 3240 1890 ) FS ;
    - _131_ INVx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - _132_ INVx2_ASAP7_75t_R + PLACED ( 1512 2160 ) N ;
    - _133_ INVx2_ASAP7_75t_R + PLACED ( 1944 2160 ) N ;
    - _134_ INVx2_ASAP7_75t_R + PLACED ( 2376 2160 ) N ;
    - _135_ INVx2_ASAP7_75t_R + PLACED ( 2808 2160 ) N ;
    - _136_ INVx2_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - _141_ NAND2xp5_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - _142_ NAND2xp5_ASAP7_75t_R + PLACED ( 1512 2430 ) FS ;
    - _143_ NAND2xp5_ASAP7_75t_R + PLACED ( 1944 2430 ) FS ;
    - _144_ NAND2xp5_ASAP7_75t_R + PLACED ( 2376 2430 ) FS ;
    - _151_ AO21x1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - _152_ AO21x1_ASAP7_75t_R + PLACED ( 1512 2700 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 4320 2970 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 4860 2970 ) FS ;
    - hold4 HB2xp67_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 4320 3510 ) FS ;
END COMPONENTS
END DESIGN
