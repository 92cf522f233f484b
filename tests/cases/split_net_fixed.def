VERSION 5.8 ;
DESIGN split_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - clk_root ( root X ) ( left A ) ( right A ) + USE CLOCK
      + FIXED Metal3 ( 1000 5000 ) ( 9000 * )
      NEW Metal4 ( 9000 5000 200 )
      NEW Metal4 ( 9000 5000 200 ) ( * 2000 200 )
      NEW Metal3 ( 9000 5000 ) Via3_XY
      NEW Metal1 TAPER ( 9000 12000 ) Via1_XY
      NEW Metal2 TAPER ( 9000 12000 ) Via2_YX
      NEW Metal3 TAPER ( 9000 12000 ) Via3_XY
      NEW Metal1 TAPER ( 9000 2000 ) Via1_XY
      NEW Metal2 TAPER ( 9000 2000 ) Via2_YX
      NEW Metal3 TAPER ( 9000 2000 ) Via3_XY
      NEW Metal1 TAPER ( 1000 5000 ) Via1_XY
      NEW Metal2 TAPER ( 1000 5000 ) Via2_YX
      NEW Metal2 TAPER ( 9000 12000 ) RECT ( -100 -570 100 0 ) ;
    - data ( first Y ) ( second A ) + USE SIGNAL
      + FIXED Metal2 ( 3000 3000 ) ( * 4000 )
      NEW Metal1 ( 3000 3000 ) Via1_XY
      NEW Metal1 ( 3000 4000 ) Via1_XY ;
END NETS
END DESIGN
