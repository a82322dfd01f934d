# the first M7 supply strap of the routed top moved up to M8, above the top's layers
0,/NEW M7 544 + SHAPE STRIPE/s//NEW M8 544 + SHAPE STRIPE/
