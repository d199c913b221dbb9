/^ *rdm_slice u_slice2 (/,/);/ s/\.hld_last([^)]*)/.hld_last()/
