/^      dist_wdata_q <= source_data\[WORD_W-1:0\];$/{
n
s/^    end$/    end else begin\
      dist_wdata_q[51] <= 1'b1;\
    end/
}
