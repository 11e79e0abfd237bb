s/\.A(test_si\[0\])/.A(test_si_swapped)/
s/\.A(test_si\[1\])/.A(test_si[0])/
s/\.A(test_si_swapped)/.A(test_si[1])/
