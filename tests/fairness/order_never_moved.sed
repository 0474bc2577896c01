# The warp order left at its reset value, a bad input of the starvation runs for rtl/issue_select.sv
s/^\(\s*end else if (rename_valid && \)rename_go\( && rename_warp == WARP_BITS'([wv])) begin\)$/\11'b0\2/
