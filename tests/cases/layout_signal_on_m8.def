VERSION 5.8 ;
DESIGN rop_slice ;
NETS 1 ;
- quad_valid ( PIN quad_valid )
  + ROUTED M8 ( 1000 1000 ) ( 9000 * ) ;
END NETS
END DESIGN
