VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN paonia_ord ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 281280 185760 ) ;
COMPONENTS 8 ;
    - u_tile0 ord_tile + FIXED ( 6144 108000 ) N ;
    - u_tile1 ord_tile + FIXED ( 74928 108000 ) N ;
    - u_tile2 ord_tile + FIXED ( 143712 108000 ) N ;
    - u_tile3 ord_tile + FIXED ( 212496 108000 ) N ;
    - u_tile4 ord_tile + FIXED ( 212520 2184 ) S ;
    - u_tile5 ord_tile + FIXED ( 143736 2184 ) S ;
    - u_tile6 ord_tile + FIXED ( 74952 2184 ) S ;
    - u_tile7 ord_tile + FIXED ( 6168 2184 ) S ;
END COMPONENTS
PINS 272 ;
    - cpl0_valid + NET cpl0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34284 185718 ) N ;
    - cpl0_data[0] + NET cpl0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34476 185718 ) N ;
    - cpl0_data[1] + NET cpl0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34668 185718 ) N ;
    - cpl0_data[2] + NET cpl0_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34860 185718 ) N ;
    - cpl0_data[3] + NET cpl0_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35052 185718 ) N ;
    - cpl0_data[4] + NET cpl0_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35244 185718 ) N ;
    - cpl0_data[5] + NET cpl0_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35436 185718 ) N ;
    - cpl0_data[6] + NET cpl0_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35628 185718 ) N ;
    - cpl0_data[7] + NET cpl0_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35820 185718 ) N ;
    - cpl0_data[8] + NET cpl0_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36012 185718 ) N ;
    - cpl0_data[9] + NET cpl0_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36204 185718 ) N ;
    - cpl0_data[10] + NET cpl0_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36396 185718 ) N ;
    - cpl0_data[11] + NET cpl0_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36588 185718 ) N ;
    - cpl0_data[12] + NET cpl0_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36780 185718 ) N ;
    - cpl0_data[13] + NET cpl0_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36972 185718 ) N ;
    - cpl0_data[14] + NET cpl0_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37164 185718 ) N ;
    - cpl0_data[15] + NET cpl0_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37356 185718 ) N ;
    - cpl0_data[16] + NET cpl0_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37548 185718 ) N ;
    - cpl0_data[17] + NET cpl0_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37740 185718 ) N ;
    - cpl0_data[18] + NET cpl0_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37932 185718 ) N ;
    - cpl0_data[19] + NET cpl0_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38124 185718 ) N ;
    - cpl0_data[20] + NET cpl0_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38316 185718 ) N ;
    - cpl0_data[21] + NET cpl0_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38508 185718 ) N ;
    - cpl0_data[22] + NET cpl0_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38700 185718 ) N ;
    - cpl0_data[23] + NET cpl0_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38892 185718 ) N ;
    - cpl0_data[24] + NET cpl0_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39084 185718 ) N ;
    - cpl0_data[25] + NET cpl0_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39276 185718 ) N ;
    - cpl0_data[26] + NET cpl0_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39468 185718 ) N ;
    - cpl0_data[27] + NET cpl0_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39660 185718 ) N ;
    - cpl0_data[28] + NET cpl0_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39852 185718 ) N ;
    - cpl0_data[29] + NET cpl0_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40044 185718 ) N ;
    - cpl0_data[30] + NET cpl0_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40236 185718 ) N ;
    - cpl0_data[31] + NET cpl0_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40428 185718 ) N ;
    - cpl0_ready + NET cpl0_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40620 185718 ) N ;
    - cpl1_valid + NET cpl1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103068 185718 ) N ;
    - cpl1_data[0] + NET cpl1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103260 185718 ) N ;
    - cpl1_data[1] + NET cpl1_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103452 185718 ) N ;
    - cpl1_data[2] + NET cpl1_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103644 185718 ) N ;
    - cpl1_data[3] + NET cpl1_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103836 185718 ) N ;
    - cpl1_data[4] + NET cpl1_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104028 185718 ) N ;
    - cpl1_data[5] + NET cpl1_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104220 185718 ) N ;
    - cpl1_data[6] + NET cpl1_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104412 185718 ) N ;
    - cpl1_data[7] + NET cpl1_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104604 185718 ) N ;
    - cpl1_data[8] + NET cpl1_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104796 185718 ) N ;
    - cpl1_data[9] + NET cpl1_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104988 185718 ) N ;
    - cpl1_data[10] + NET cpl1_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105180 185718 ) N ;
    - cpl1_data[11] + NET cpl1_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105372 185718 ) N ;
    - cpl1_data[12] + NET cpl1_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105564 185718 ) N ;
    - cpl1_data[13] + NET cpl1_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105756 185718 ) N ;
    - cpl1_data[14] + NET cpl1_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105948 185718 ) N ;
    - cpl1_data[15] + NET cpl1_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106140 185718 ) N ;
    - cpl1_data[16] + NET cpl1_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106332 185718 ) N ;
    - cpl1_data[17] + NET cpl1_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106524 185718 ) N ;
    - cpl1_data[18] + NET cpl1_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106716 185718 ) N ;
    - cpl1_data[19] + NET cpl1_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106908 185718 ) N ;
    - cpl1_data[20] + NET cpl1_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107100 185718 ) N ;
    - cpl1_data[21] + NET cpl1_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107292 185718 ) N ;
    - cpl1_data[22] + NET cpl1_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107484 185718 ) N ;
    - cpl1_data[23] + NET cpl1_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107676 185718 ) N ;
    - cpl1_data[24] + NET cpl1_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107868 185718 ) N ;
    - cpl1_data[25] + NET cpl1_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108060 185718 ) N ;
    - cpl1_data[26] + NET cpl1_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108252 185718 ) N ;
    - cpl1_data[27] + NET cpl1_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108444 185718 ) N ;
    - cpl1_data[28] + NET cpl1_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108636 185718 ) N ;
    - cpl1_data[29] + NET cpl1_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108828 185718 ) N ;
    - cpl1_data[30] + NET cpl1_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109020 185718 ) N ;
    - cpl1_data[31] + NET cpl1_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109212 185718 ) N ;
    - cpl1_ready + NET cpl1_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109404 185718 ) N ;
    - cpl2_valid + NET cpl2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 171852 185718 ) N ;
    - cpl2_data[0] + NET cpl2_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172044 185718 ) N ;
    - cpl2_data[1] + NET cpl2_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172236 185718 ) N ;
    - cpl2_data[2] + NET cpl2_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172428 185718 ) N ;
    - cpl2_data[3] + NET cpl2_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172620 185718 ) N ;
    - cpl2_data[4] + NET cpl2_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172812 185718 ) N ;
    - cpl2_data[5] + NET cpl2_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173004 185718 ) N ;
    - cpl2_data[6] + NET cpl2_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173196 185718 ) N ;
    - cpl2_data[7] + NET cpl2_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173388 185718 ) N ;
    - cpl2_data[8] + NET cpl2_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173580 185718 ) N ;
    - cpl2_data[9] + NET cpl2_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173772 185718 ) N ;
    - cpl2_data[10] + NET cpl2_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173964 185718 ) N ;
    - cpl2_data[11] + NET cpl2_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174156 185718 ) N ;
    - cpl2_data[12] + NET cpl2_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174348 185718 ) N ;
    - cpl2_data[13] + NET cpl2_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174540 185718 ) N ;
    - cpl2_data[14] + NET cpl2_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174732 185718 ) N ;
    - cpl2_data[15] + NET cpl2_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174924 185718 ) N ;
    - cpl2_data[16] + NET cpl2_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175116 185718 ) N ;
    - cpl2_data[17] + NET cpl2_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175308 185718 ) N ;
    - cpl2_data[18] + NET cpl2_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175500 185718 ) N ;
    - cpl2_data[19] + NET cpl2_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175692 185718 ) N ;
    - cpl2_data[20] + NET cpl2_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175884 185718 ) N ;
    - cpl2_data[21] + NET cpl2_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176076 185718 ) N ;
    - cpl2_data[22] + NET cpl2_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176268 185718 ) N ;
    - cpl2_data[23] + NET cpl2_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176460 185718 ) N ;
    - cpl2_data[24] + NET cpl2_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176652 185718 ) N ;
    - cpl2_data[25] + NET cpl2_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176844 185718 ) N ;
    - cpl2_data[26] + NET cpl2_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177036 185718 ) N ;
    - cpl2_data[27] + NET cpl2_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177228 185718 ) N ;
    - cpl2_data[28] + NET cpl2_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177420 185718 ) N ;
    - cpl2_data[29] + NET cpl2_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177612 185718 ) N ;
    - cpl2_data[30] + NET cpl2_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177804 185718 ) N ;
    - cpl2_data[31] + NET cpl2_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177996 185718 ) N ;
    - cpl2_ready + NET cpl2_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 178188 185718 ) N ;
    - cpl3_valid + NET cpl3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 240636 185718 ) N ;
    - cpl3_data[0] + NET cpl3_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 240828 185718 ) N ;
    - cpl3_data[1] + NET cpl3_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241020 185718 ) N ;
    - cpl3_data[2] + NET cpl3_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241212 185718 ) N ;
    - cpl3_data[3] + NET cpl3_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241404 185718 ) N ;
    - cpl3_data[4] + NET cpl3_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241596 185718 ) N ;
    - cpl3_data[5] + NET cpl3_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241788 185718 ) N ;
    - cpl3_data[6] + NET cpl3_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241980 185718 ) N ;
    - cpl3_data[7] + NET cpl3_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242172 185718 ) N ;
    - cpl3_data[8] + NET cpl3_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242364 185718 ) N ;
    - cpl3_data[9] + NET cpl3_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242556 185718 ) N ;
    - cpl3_data[10] + NET cpl3_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242748 185718 ) N ;
    - cpl3_data[11] + NET cpl3_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242940 185718 ) N ;
    - cpl3_data[12] + NET cpl3_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243132 185718 ) N ;
    - cpl3_data[13] + NET cpl3_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243324 185718 ) N ;
    - cpl3_data[14] + NET cpl3_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243516 185718 ) N ;
    - cpl3_data[15] + NET cpl3_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243708 185718 ) N ;
    - cpl3_data[16] + NET cpl3_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243900 185718 ) N ;
    - cpl3_data[17] + NET cpl3_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244092 185718 ) N ;
    - cpl3_data[18] + NET cpl3_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244284 185718 ) N ;
    - cpl3_data[19] + NET cpl3_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244476 185718 ) N ;
    - cpl3_data[20] + NET cpl3_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244668 185718 ) N ;
    - cpl3_data[21] + NET cpl3_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244860 185718 ) N ;
    - cpl3_data[22] + NET cpl3_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 245052 185718 ) N ;
    - cpl3_data[23] + NET cpl3_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 245244 185718 ) N ;
    - cpl3_data[24] + NET cpl3_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 245436 185718 ) N ;
    - cpl3_data[25] + NET cpl3_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 245628 185718 ) N ;
    - cpl3_data[26] + NET cpl3_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 245820 185718 ) N ;
    - cpl3_data[27] + NET cpl3_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246012 185718 ) N ;
    - cpl3_data[28] + NET cpl3_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246204 185718 ) N ;
    - cpl3_data[29] + NET cpl3_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246396 185718 ) N ;
    - cpl3_data[30] + NET cpl3_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246588 185718 ) N ;
    - cpl3_data[31] + NET cpl3_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246780 185718 ) N ;
    - cpl3_ready + NET cpl3_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246972 185718 ) N ;
    - cpl4_valid + NET cpl4_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 247020 42 ) N ;
    - cpl4_data[0] + NET cpl4_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246828 42 ) N ;
    - cpl4_data[1] + NET cpl4_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246636 42 ) N ;
    - cpl4_data[2] + NET cpl4_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246444 42 ) N ;
    - cpl4_data[3] + NET cpl4_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246252 42 ) N ;
    - cpl4_data[4] + NET cpl4_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 246060 42 ) N ;
    - cpl4_data[5] + NET cpl4_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 245868 42 ) N ;
    - cpl4_data[6] + NET cpl4_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 245676 42 ) N ;
    - cpl4_data[7] + NET cpl4_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 245484 42 ) N ;
    - cpl4_data[8] + NET cpl4_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 245292 42 ) N ;
    - cpl4_data[9] + NET cpl4_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 245100 42 ) N ;
    - cpl4_data[10] + NET cpl4_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244908 42 ) N ;
    - cpl4_data[11] + NET cpl4_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244716 42 ) N ;
    - cpl4_data[12] + NET cpl4_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244524 42 ) N ;
    - cpl4_data[13] + NET cpl4_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244332 42 ) N ;
    - cpl4_data[14] + NET cpl4_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244140 42 ) N ;
    - cpl4_data[15] + NET cpl4_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243948 42 ) N ;
    - cpl4_data[16] + NET cpl4_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243756 42 ) N ;
    - cpl4_data[17] + NET cpl4_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243564 42 ) N ;
    - cpl4_data[18] + NET cpl4_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243372 42 ) N ;
    - cpl4_data[19] + NET cpl4_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243180 42 ) N ;
    - cpl4_data[20] + NET cpl4_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242988 42 ) N ;
    - cpl4_data[21] + NET cpl4_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242796 42 ) N ;
    - cpl4_data[22] + NET cpl4_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242604 42 ) N ;
    - cpl4_data[23] + NET cpl4_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242412 42 ) N ;
    - cpl4_data[24] + NET cpl4_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242220 42 ) N ;
    - cpl4_data[25] + NET cpl4_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242028 42 ) N ;
    - cpl4_data[26] + NET cpl4_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241836 42 ) N ;
    - cpl4_data[27] + NET cpl4_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241644 42 ) N ;
    - cpl4_data[28] + NET cpl4_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241452 42 ) N ;
    - cpl4_data[29] + NET cpl4_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241260 42 ) N ;
    - cpl4_data[30] + NET cpl4_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 241068 42 ) N ;
    - cpl4_data[31] + NET cpl4_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 240876 42 ) N ;
    - cpl4_ready + NET cpl4_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 240684 42 ) N ;
    - cpl5_valid + NET cpl5_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 178236 42 ) N ;
    - cpl5_data[0] + NET cpl5_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 178044 42 ) N ;
    - cpl5_data[1] + NET cpl5_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177852 42 ) N ;
    - cpl5_data[2] + NET cpl5_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177660 42 ) N ;
    - cpl5_data[3] + NET cpl5_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177468 42 ) N ;
    - cpl5_data[4] + NET cpl5_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177276 42 ) N ;
    - cpl5_data[5] + NET cpl5_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 177084 42 ) N ;
    - cpl5_data[6] + NET cpl5_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176892 42 ) N ;
    - cpl5_data[7] + NET cpl5_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176508 42 ) N ;
    - cpl5_data[8] + NET cpl5_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176700 42 ) N ;
    - cpl5_data[9] + NET cpl5_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176316 42 ) N ;
    - cpl5_data[10] + NET cpl5_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176124 42 ) N ;
    - cpl5_data[11] + NET cpl5_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175932 42 ) N ;
    - cpl5_data[12] + NET cpl5_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175740 42 ) N ;
    - cpl5_data[13] + NET cpl5_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175548 42 ) N ;
    - cpl5_data[14] + NET cpl5_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175356 42 ) N ;
    - cpl5_data[15] + NET cpl5_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175164 42 ) N ;
    - cpl5_data[16] + NET cpl5_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174972 42 ) N ;
    - cpl5_data[17] + NET cpl5_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174780 42 ) N ;
    - cpl5_data[18] + NET cpl5_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174588 42 ) N ;
    - cpl5_data[19] + NET cpl5_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174396 42 ) N ;
    - cpl5_data[20] + NET cpl5_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174204 42 ) N ;
    - cpl5_data[21] + NET cpl5_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174012 42 ) N ;
    - cpl5_data[22] + NET cpl5_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173820 42 ) N ;
    - cpl5_data[23] + NET cpl5_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173628 42 ) N ;
    - cpl5_data[24] + NET cpl5_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173436 42 ) N ;
    - cpl5_data[25] + NET cpl5_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173244 42 ) N ;
    - cpl5_data[26] + NET cpl5_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173052 42 ) N ;
    - cpl5_data[27] + NET cpl5_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172860 42 ) N ;
    - cpl5_data[28] + NET cpl5_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172668 42 ) N ;
    - cpl5_data[29] + NET cpl5_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172476 42 ) N ;
    - cpl5_data[30] + NET cpl5_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172284 42 ) N ;
    - cpl5_data[31] + NET cpl5_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172092 42 ) N ;
    - cpl5_ready + NET cpl5_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 171900 42 ) N ;
    - cpl6_valid + NET cpl6_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109452 42 ) N ;
    - cpl6_data[0] + NET cpl6_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109260 42 ) N ;
    - cpl6_data[1] + NET cpl6_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109068 42 ) N ;
    - cpl6_data[2] + NET cpl6_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108876 42 ) N ;
    - cpl6_data[3] + NET cpl6_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108684 42 ) N ;
    - cpl6_data[4] + NET cpl6_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108492 42 ) N ;
    - cpl6_data[5] + NET cpl6_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108300 42 ) N ;
    - cpl6_data[6] + NET cpl6_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108108 42 ) N ;
    - cpl6_data[7] + NET cpl6_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107916 42 ) N ;
    - cpl6_data[8] + NET cpl6_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107724 42 ) N ;
    - cpl6_data[9] + NET cpl6_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107532 42 ) N ;
    - cpl6_data[10] + NET cpl6_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107340 42 ) N ;
    - cpl6_data[11] + NET cpl6_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107148 42 ) N ;
    - cpl6_data[12] + NET cpl6_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106956 42 ) N ;
    - cpl6_data[13] + NET cpl6_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106764 42 ) N ;
    - cpl6_data[14] + NET cpl6_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106572 42 ) N ;
    - cpl6_data[15] + NET cpl6_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106380 42 ) N ;
    - cpl6_data[16] + NET cpl6_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106188 42 ) N ;
    - cpl6_data[17] + NET cpl6_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105996 42 ) N ;
    - cpl6_data[18] + NET cpl6_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105804 42 ) N ;
    - cpl6_data[19] + NET cpl6_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105612 42 ) N ;
    - cpl6_data[20] + NET cpl6_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105420 42 ) N ;
    - cpl6_data[21] + NET cpl6_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105228 42 ) N ;
    - cpl6_data[22] + NET cpl6_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105036 42 ) N ;
    - cpl6_data[23] + NET cpl6_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104844 42 ) N ;
    - cpl6_data[24] + NET cpl6_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104652 42 ) N ;
    - cpl6_data[25] + NET cpl6_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104460 42 ) N ;
    - cpl6_data[26] + NET cpl6_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104268 42 ) N ;
    - cpl6_data[27] + NET cpl6_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104076 42 ) N ;
    - cpl6_data[28] + NET cpl6_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103884 42 ) N ;
    - cpl6_data[29] + NET cpl6_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103692 42 ) N ;
    - cpl6_data[30] + NET cpl6_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103500 42 ) N ;
    - cpl6_data[31] + NET cpl6_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103308 42 ) N ;
    - cpl6_ready + NET cpl6_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103116 42 ) N ;
    - cpl7_valid + NET cpl7_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40668 42 ) N ;
    - cpl7_data[0] + NET cpl7_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40476 42 ) N ;
    - cpl7_data[1] + NET cpl7_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40284 42 ) N ;
    - cpl7_data[2] + NET cpl7_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40092 42 ) N ;
    - cpl7_data[3] + NET cpl7_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39900 42 ) N ;
    - cpl7_data[4] + NET cpl7_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39708 42 ) N ;
    - cpl7_data[5] + NET cpl7_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39516 42 ) N ;
    - cpl7_data[6] + NET cpl7_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39324 42 ) N ;
    - cpl7_data[7] + NET cpl7_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39132 42 ) N ;
    - cpl7_data[8] + NET cpl7_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38940 42 ) N ;
    - cpl7_data[9] + NET cpl7_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38748 42 ) N ;
    - cpl7_data[10] + NET cpl7_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38556 42 ) N ;
    - cpl7_data[11] + NET cpl7_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38364 42 ) N ;
    - cpl7_data[12] + NET cpl7_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38172 42 ) N ;
    - cpl7_data[13] + NET cpl7_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37980 42 ) N ;
    - cpl7_data[14] + NET cpl7_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37788 42 ) N ;
    - cpl7_data[15] + NET cpl7_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37596 42 ) N ;
    - cpl7_data[16] + NET cpl7_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37404 42 ) N ;
    - cpl7_data[17] + NET cpl7_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37212 42 ) N ;
    - cpl7_data[18] + NET cpl7_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37020 42 ) N ;
    - cpl7_data[19] + NET cpl7_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36828 42 ) N ;
    - cpl7_data[20] + NET cpl7_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36636 42 ) N ;
    - cpl7_data[21] + NET cpl7_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36444 42 ) N ;
    - cpl7_data[22] + NET cpl7_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36252 42 ) N ;
    - cpl7_data[23] + NET cpl7_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36060 42 ) N ;
    - cpl7_data[24] + NET cpl7_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35868 42 ) N ;
    - cpl7_data[25] + NET cpl7_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35676 42 ) N ;
    - cpl7_data[26] + NET cpl7_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35484 42 ) N ;
    - cpl7_data[27] + NET cpl7_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35292 42 ) N ;
    - cpl7_data[28] + NET cpl7_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35100 42 ) N ;
    - cpl7_data[29] + NET cpl7_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34908 42 ) N ;
    - cpl7_data[30] + NET cpl7_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34716 42 ) N ;
    - cpl7_data[31] + NET cpl7_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34524 42 ) N ;
    - cpl7_ready + NET cpl7_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34332 42 ) N ;
END PINS
END DESIGN
