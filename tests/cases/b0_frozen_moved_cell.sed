# expect: FAIL differs
0,/ PLACED ( [0-9]* [0-9]* )/s/ PLACED ( \([0-9]*\) \([0-9]*\) )/ PLACED ( 270 \2 )/
