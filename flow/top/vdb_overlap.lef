# Technology addition for the vdb_top abstract: the overlap layer that draws the block's L.
# Read it after the kit's technology LEF and before vdb_top.lef.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER OVERLAP
  TYPE OVERLAP ;
END OVERLAP

END LIBRARY
