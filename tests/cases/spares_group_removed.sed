# the cells of one tile group go, its nets stay
/^ *- spare_tile_20_\([0-9][0-9]*\|tie\) [A-Za-z]/d
