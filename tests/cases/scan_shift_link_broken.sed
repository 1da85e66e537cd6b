# expect: SCAN FAIL
# The first scan input in the netlist is tied low, which cuts its chain there
0,/\.SI([^)]*)/s//.SI(1'b0)/
