# FIFO pops stop at the fourth configuration flop instead of the second.
s/^  STOP_FLOP: 2;/  STOP_FLOP: 4;/
