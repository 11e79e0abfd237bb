/PIN apb_paddr\[0\]$/,/END apb_paddr\[0\]$/s/RECT  0\.052 \([0-9.]*\) 0\.136/RECT  2.052 \1 2.136/
