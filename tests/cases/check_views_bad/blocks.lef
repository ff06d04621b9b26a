# Block sizes for the hand-off view check's bad views
VERSION 5.8 ;
MACRO wcmp_slice
  CLASS BLOCK ;
  SIZE 56.16 BY 206.28 ;
END wcmp_slice
END LIBRARY
