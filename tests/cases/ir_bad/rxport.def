# ====================================================================
# rxport.def  stand-in layout for the bad IR reports
# ====================================================================

VERSION 5.8 ;
DESIGN rxport ;
END DESIGN
