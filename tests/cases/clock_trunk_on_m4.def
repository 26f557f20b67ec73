VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_on_m4 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 4000 ) ;
COMPONENTS 4 ;
- root BUFx4_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- leaf BUFx4_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
- first DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
- second DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 1620 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M6 ( -32 -32 ) ( 32 32 ) + PLACED ( 32 1212 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK
  + ROUTED M6 ( 32 1212 ) ( 2027 * ) VIA56
    NEW M5 ( 2027 1212 ) VIA45
    NEW M4 ( 2027 1212 ) VIA34
    NEW M3 ( 2027 1212 ) VIA23
    NEW M2 ( 2027 1212 ) VIA12 ;
- trunk ( root Y ) ( leaf A ) + USE CLOCK
  + ROUTED M1 ( 2348 1212 ) VIA12
    NEW M2 ( 2348 1212 ) VIA23
    NEW M3 ( 2348 1212 ) VIA34
    NEW M4 ( 2348 1212 ) ( 12027 * )
    NEW M3 ( 12027 1212 ) VIA34
    NEW M2 ( 12027 1212 ) VIA23
    NEW M1 ( 12027 1212 ) VIA12 ;
- leaf ( leaf Y ) ( first CLK ) ( second CLK ) + USE CLOCK
  + ROUTED M1 ( 12348 1160 ) VIA12
    NEW M2 ( 12348 1160 ) ( 14108 * ) VIA12
    NEW M2 ( 14108 1160 ) VIA23
    NEW M3 ( 14108 1160 ) ( * 1690 ) VIA23
    NEW M2 ( 14108 1690 ) VIA12 ;
END NETS
END DESIGN
