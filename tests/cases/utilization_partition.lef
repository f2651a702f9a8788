# Partition outline for the utilization case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO station_queue
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN station_queue 0 0 ;
  SIZE 1000 BY 1000 ;
END station_queue

END LIBRARY
