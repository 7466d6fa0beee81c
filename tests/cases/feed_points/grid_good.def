VERSION 5.8 ;
# Test case: both rails strapped on M9 over the whole die; passes
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 5000 1000 ) ( 5000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 11000 1000 ) ( 11000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 17000 1000 ) ( 17000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 23000 1000 ) ( 23000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 29000 1000 ) ( 29000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 35000 1000 ) ( 35000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 41000 1000 ) ( 41000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 47000 1000 ) ( 47000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 53000 1000 ) ( 53000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 59000 1000 ) ( 59000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 65000 1000 ) ( 65000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 71000 1000 ) ( 71000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 77000 1000 ) ( 77000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 83000 1000 ) ( 83000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 89000 1000 ) ( 89000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 95000 1000 ) ( 95000 79000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 8000 1000 ) ( 8000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 14000 1000 ) ( 14000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 20000 1000 ) ( 20000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 26000 1000 ) ( 26000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 32000 1000 ) ( 32000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 38000 1000 ) ( 38000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 44000 1000 ) ( 44000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 50000 1000 ) ( 50000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 56000 1000 ) ( 56000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 62000 1000 ) ( 62000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 68000 1000 ) ( 68000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 74000 1000 ) ( 74000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 80000 1000 ) ( 80000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 86000 1000 ) ( 86000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 92000 1000 ) ( 92000 79000 )
      NEW M9 2000 + SHAPE STRIPE ( 98000 1000 ) ( 98000 79000 ) ;
END SPECIALNETS
END DESIGN
