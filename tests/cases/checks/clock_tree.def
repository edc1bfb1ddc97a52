# ============================================================================
# clock_tree.def : small routed clock tree on the lane's clock layers
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;

COMPONENTS 7 ;
    - u_root BUFx4_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - u_leaf0 BUFx2_ASAP7_75t_L + PLACED ( 4000 20250 ) N ;
    - u_leaf1 BUFx2_ASAP7_75t_L + PLACED ( 16000 20250 ) N ;
    - u_ff0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 22950 ) N ;
    - u_ff1 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 22950 ) N ;
    - u_ff2 DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 22950 ) N ;
    - u_ff3 DFFHQNx1_ASAP7_75t_L + PLACED ( 17000 22950 ) N ;
END COMPONENTS

PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + FIXED ( 16 10395 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 23085 ) N ;
    - q0 + NET q0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 3053 29988 ) N ;
    - q1 + NET q1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 6053 29988 ) N ;
    - q2 + NET q2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 15053 29988 ) N ;
    - q3 + NET q3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 18053 29988 ) N ;
END PINS

NETS 9 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK
      + ROUTED M6 ( 16 10395 ) ( 10027 * )
      NEW M5 ( 10027 10395 ) VIA56
      NEW M4 ( 10027 10395 ) VIA45
      NEW M3 ( 10027 10395 ) VIA34
      NEW M2 ( 10027 10395 ) VIA23
      NEW M1 ( 10027 10395 ) VIA12 ;
    - clk_root ( u_root Y ) ( u_leaf0 A ) ( u_leaf1 A ) + USE CLOCK
      + ROUTED M5 ( 10348 10395 ) ( * 20385 )
      NEW M6 ( 4027 20385 ) ( 16027 * )
      NEW M1 ( 10348 10395 ) VIA12
      NEW M2 ( 10348 10395 ) VIA23
      NEW M3 ( 10348 10395 ) VIA34
      NEW M4 ( 10348 10395 ) VIA45
      NEW M5 ( 10348 20385 ) VIA56
      NEW M1 ( 4027 20385 ) VIA12
      NEW M2 ( 4027 20385 ) VIA23
      NEW M3 ( 4027 20385 ) VIA34
      NEW M4 ( 4027 20385 ) VIA45
      NEW M5 ( 4027 20385 ) VIA56
      NEW M1 ( 16027 20385 ) VIA12
      NEW M2 ( 16027 20385 ) VIA23
      NEW M3 ( 16027 20385 ) VIA34
      NEW M4 ( 16027 20385 ) VIA45
      NEW M5 ( 16027 20385 ) VIA56 ;
    - clk_leaf0 ( u_leaf0 Y ) ( u_ff0 CLK ) ( u_ff1 CLK ) + USE CLOCK
      + ROUTED M3 ( 4243 20385 ) ( * 23020 )
      NEW M2 ( 2108 23020 ) ( 5108 * )
      NEW M1 ( 4243 20385 ) VIA12
      NEW M2 ( 4243 20385 ) VIA23
      NEW M2 ( 4243 23020 ) VIA23
      NEW M1 ( 2108 23020 ) VIA12
      NEW M1 ( 5108 23020 ) VIA12 ;
    - clk_leaf1 ( u_leaf1 Y ) ( u_ff2 CLK ) ( u_ff3 CLK ) + USE CLOCK
      + ROUTED M3 ( 16243 20385 ) ( * 23020 )
      NEW M2 ( 14108 23020 ) ( 17108 * )
      NEW M1 ( 16243 20385 ) VIA12
      NEW M2 ( 16243 20385 ) VIA23
      NEW M2 ( 16243 23020 ) VIA23
      NEW M1 ( 14108 23020 ) VIA12
      NEW M1 ( 17108 23020 ) VIA12 ;
    - din ( PIN din ) ( u_ff0 D ) ( u_ff1 D ) ( u_ff2 D ) ( u_ff3 D ) + USE SIGNAL ;
    - q0 ( PIN q0 ) ( u_ff0 QN ) + USE SIGNAL ;
    - q1 ( PIN q1 ) ( u_ff1 QN ) + USE SIGNAL ;
    - q2 ( PIN q2 ) ( u_ff2 QN ) + USE SIGNAL ;
    - q3 ( PIN q3 ) ( u_ff3 QN ) + USE SIGNAL ;
END NETS

END DESIGN
