VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10530 0 ) FN ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 270 270 ) FS ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - gate_1 NOR2x1_ASAP7_75t_L + PLACED ( 2700 270 ) FS ;
    - gate_2 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - gate_3 AO22x1_ASAP7_75t_SL + PLACED ( 3240 270 ) FS ;
    - gate_4 BUFx2_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - gate_5 OA21x2_ASAP7_75t_SL + PLACED ( 4320 270 ) FS ;
    - gate_6 INVx2_ASAP7_75t_SL
      + PLACED ( 5400 0 ) N ;
    - gate_7 XOR2xp5_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
END COMPONENTS
END DESIGN
