s/\.clk_scan(test_ph\[0\])/.clk_scan(test_ph[A])/
s/\.clk_scan(test_ph\[1\])/.clk_scan(test_ph[B])/
s/\.clk_scan(test_ph\[2\])/.clk_scan(test_ph[C])/
s/\.clk_scan(test_ph\[3\])/.clk_scan(test_ph[0])/
s/test_ph\[A\]/test_ph[1]/
s/test_ph\[B\]/test_ph[2]/
s/test_ph\[C\]/test_ph[3]/
