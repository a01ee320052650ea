VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ord_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - hop\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - hop\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - _00101_ OA211x2_ASAP7_75t_SL + PLACED ( 3456 1080 ) N ;
    - _00102_ OA211x2_ASAP7_75t_SL + PLACED ( 1296 1350 ) FS ;
    - _00103_ INVx1_ASAP7_75t_SL + PLACED ( 1620 1350 ) FS ;
    - _00104_ AND2x2_ASAP7_75t_SL + PLACED ( 1944 1350 ) FS ;
    - _00105_ INVx1_ASAP7_75t_R + PLACED ( 2268 1350 ) FS ;
    - _00106_ OAI21x1_ASAP7_75t_L + PLACED ( 2592 1350 ) FS ;
    - _00107_ BUFx3_ASAP7_75t_R + PLACED ( 2916 1350 ) FS ;
    - _00108_ OR2x2_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
END DESIGN
