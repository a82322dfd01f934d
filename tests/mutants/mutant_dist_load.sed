s/^      dist_wdata_q <= source_data\[WORD_W-1:0\];$/      dist_wdata_q <= source_data[WORD_W-1:0] | (64'h1 << 51);/
