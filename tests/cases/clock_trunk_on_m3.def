VERSION 5.8 ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
- clknet_trunk ( clkbuf_0 Y ) ( clkbuf_1 A )
  + ROUTED M6 ( 1000 5000 ) ( 60000 * )
    NEW M3 ( 60000 5000 ) ( 60000 40000 ) ;
- clknet_access ( clkbuf_1 Y ) ( clkbuf_2 A )
  + ROUTED M6 ( 60000 40000 ) ( 90000 * )
    NEW M2 ( 90000 40000 ) ( 90500 * ) ;
END NETS
END DESIGN
