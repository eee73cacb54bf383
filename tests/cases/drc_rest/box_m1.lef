VERSION 5.8 ;

MACRO box
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  OBS
    LAYER M1 ;
    RECT 0 0 10 10 ;
  END
END box

END LIBRARY
