# The tile abstract with res_valid on M4, where the GDS draws it on M5
/^  PIN res_valid$/,/^  END res_valid$/s/LAYER M5 ;/LAYER M4 ;/
