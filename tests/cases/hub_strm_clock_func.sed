/u_strm_clk_mux (/,/);/s/\.select_test(test_mode)/.select_test(1'b0)/
