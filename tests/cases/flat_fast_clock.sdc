# clk_strm at half its period, which the stream paths cannot meet
create_clock -name clk_strm -period 500 [get_ports clk_strm]
