# a store is answered with ones instead of zeros
s/ ? bank_rdata\[rsp_bank_q\[c\]\] : '0;$/ ? bank_rdata[rsp_bank_q[c]] : '1;/
