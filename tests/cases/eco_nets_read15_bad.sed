# TOL reads bit 14 of the primal tolerance in read data bit 15: every gate load of cfg_tol_primal[15] moves to
# bit 14, the scan path stays
/ sg13g2_sdfrbp/!s/ INPUT {cfg_tol_primal\\\[15\\\]}/ INPUT {cfg_tol_primal\\\[14\\\]}/g
