/\\u_decoder\.op_error\$_SDFF_PP0_ /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
