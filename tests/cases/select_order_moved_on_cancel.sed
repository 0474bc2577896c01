# The warp order moved on a select that rename cancels, a bad input of the select order proof for the fairness select
s/^\(\s*end else if (rename_valid\) && rename_go\( && rename_warp == WARP_BITS'([wv])) begin\)$/\1\2/
