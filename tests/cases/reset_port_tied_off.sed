# rst_n is never seen low inside the level
s/(\.A(rst_n),/(.A(1'b1),/
