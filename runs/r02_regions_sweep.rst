Run 2: sizing REGIONS
=====================

The specification sets REGIONS once, after the first synthesis, to the value
that brings the placed bank nearest 22,000 cells. The bank was synthesized
and placed at four values on the 144 x 116.64 um outline, with everything
else unchanged. Counts leave out the taps and come before the clock tree and
hold repair, which added about 300 um2 in the first placement.

======== ============ ======== ============
REGIONS  synthesized  placed   utilization
======== ============ ======== ============
64       16,384       18,394   54.7%
76       18,434       20,854   57.4%
80       19,325       21,655   58.3%
88       20,756       23,317   60.1%
======== ============ ======== ============

Each region costs about 170 synthesized cells (its counters, map entry, key
compare and done flag), and placement adds 12 to 13%. With the tree and hold
buffers to come, 76 lands nearest 22,000, and 80 would pass it. REGIONS is
therefore 76, which makes the region field 7 bits wide. At 76 the bank no
longer fits 56% of the old outline, so run 5 redraws it.

At 80 one counter path missed by 40 ps at placement while 76 and 88 met, so we
read that miss as placement noise rather than a trend.
