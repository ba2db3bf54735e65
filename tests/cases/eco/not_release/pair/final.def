VERSION 5.8 ;
DESIGN txffe_pair ;
END DESIGN
