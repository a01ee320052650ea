VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ord_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62640 75600 ) ;
PINS 34 ;
    - cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28140 75558 ) N ;
    - cpl_data[0] + NET cpl_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28332 75558 ) N ;
    - cpl_data[1] + NET cpl_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28524 75558 ) N ;
    - cpl_data[2] + NET cpl_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28716 75558 ) N ;
    - cpl_data[3] + NET cpl_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28908 75558 ) N ;
    - cpl_data[4] + NET cpl_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29100 75558 ) N ;
    - cpl_data[5] + NET cpl_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29292 75558 ) N ;
    - cpl_data[6] + NET cpl_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29484 75558 ) N ;
    - cpl_data[7] + NET cpl_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29676 75558 ) N ;
    - cpl_data[8] + NET cpl_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29868 75558 ) N ;
    - cpl_data[9] + NET cpl_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30060 75558 ) N ;
    - cpl_data[10] + NET cpl_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30252 75558 ) N ;
    - cpl_data[11] + NET cpl_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30444 75558 ) N ;
    - cpl_data[12] + NET cpl_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30636 75558 ) N ;
    - cpl_data[13] + NET cpl_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30828 75558 ) N ;
    - cpl_data[14] + NET cpl_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31020 75558 ) N ;
    - cpl_data[15] + NET cpl_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31212 75558 ) N ;
    - cpl_data[16] + NET cpl_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31404 75558 ) N ;
    - cpl_data[17] + NET cpl_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31596 75558 ) N ;
    - cpl_data[18] + NET cpl_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31788 75558 ) N ;
    - cpl_data[19] + NET cpl_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31980 75558 ) N ;
    - cpl_data[20] + NET cpl_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32172 75558 ) N ;
    - cpl_data[21] + NET cpl_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32364 75558 ) N ;
    - cpl_data[22] + NET cpl_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32556 75558 ) N ;
    - cpl_data[23] + NET cpl_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32748 75558 ) N ;
    - cpl_data[24] + NET cpl_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32940 75558 ) N ;
    - cpl_data[25] + NET cpl_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 33132 75558 ) N ;
    - cpl_data[26] + NET cpl_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 33324 75558 ) N ;
    - cpl_data[27] + NET cpl_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 33516 75558 ) N ;
    - cpl_data[28] + NET cpl_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 33708 75558 ) N ;
    - cpl_data[29] + NET cpl_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 33900 75558 ) N ;
    - cpl_data[30] + NET cpl_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34092 75558 ) N ;
    - cpl_data[31] + NET cpl_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34284 75558 ) N ;
    - cpl_ready + NET cpl_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34476 75558 ) N ;
END PINS
END DESIGN
