VERSION 5.8 ;
DESIGN txffe ;
END DESIGN
