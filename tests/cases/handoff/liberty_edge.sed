# A tile model at SS whose res_valid follows the falling clock edge
/pin("res_valid")/,/pin("rst_n")/s/timing_type : rising_edge;/timing_type : falling_edge;/
