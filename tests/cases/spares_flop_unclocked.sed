# the flip-flops of one tile group leave their clock leaf
s/ ( spare_tile_3_[0-9]* CLK )//g
