# expect: differ in 1 items, such as rd_data[0]
/^  PIN rd_data\[0\]$/,/^  END rd_data\[0\]$/s/RECT  \([0-9]*\)\.\([0-9]\)/RECT  \1.9/
