/^  PIN test_so\[2\]$/,/^  END test_so\[2\]$/d
