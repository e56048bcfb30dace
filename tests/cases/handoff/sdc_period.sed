# The tile functional constraints at a period of 600 ps, which setup misses
s/-period 900\.9 /-period 600 /
