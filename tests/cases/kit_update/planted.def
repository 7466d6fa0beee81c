VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN planted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
COMPONENTS 5 ;
    - u_sum_strong XOR2x1_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
    - u_mix AOI22xp5_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - u_fill FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 270 ) N ;
    - u_weak OAI22xp33_ASAP7_75t_L
      + PLACED ( 2160 270 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
