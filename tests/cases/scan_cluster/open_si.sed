/\\u_decoder\.op_error\$_SDFF_PP0_ /,/;$/s/\.SI([^)]*)/.SI()/
