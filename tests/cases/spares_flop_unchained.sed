# the flip-flops of one tile group lose their scan input
s/ ( spare_tile_3_[0-9]* SI )//g
