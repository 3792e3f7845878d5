VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddu_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - spare_00_tie_a TIELOx1_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
    - spare_00_tie_b TIELOx1_ASAP7_75t_L + PLACED ( 1512 1350 ) FS ;
    - spare_00_and_0 AND2x2_ASAP7_75t_L + PLACED ( 1836 1350 ) FS ;
    - spare_00_dff_0 DFFHQNx1_ASAP7_75t_R
      + PLACED ( 2916 2160 ) N ;
    - u_count\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - u_inc INVx1_ASAP7_75t_L + PLACED ( 9000 2160 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 5000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_count\[3\]$_DFF_P_ CLK ) ( spare_00_dff_0 CLK ) + USE CLOCK
      + ROUTED M4 ( 0 5000 ) ( 8100 * )
      NEW M2 ( 3000 2200 ) ( 3000 5000 ) ;
    - spare_00_low_a ( spare_00_tie_a L ) ( spare_00_and_0 A )
      ( spare_00_dff_0 D ) + USE SIGNAL
      + ROUTED M2 ( 1200 1400 ) ( 3000 * ) ;
    - spare_00_low_b ( spare_00_tie_b L ) ( spare_00_and_0 B ) + USE SIGNAL
      + ROUTED M2 ( 1500 1400 ) ( 1900 * ) ;
    - count_q ( u_count\[3\]$_DFF_P_ QN ) ( u_inc A ) + USE SIGNAL ;
    - count_next ( u_inc Y ) ( u_count\[3\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M1 ( 9000 2200 ) ( 8000 * ) ;
END NETS
END DESIGN
