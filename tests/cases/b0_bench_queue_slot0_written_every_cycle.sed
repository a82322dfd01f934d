# slot 0 of every forwarded queue takes the distribution register's write in every cycle, not only on its push
s/^\( *\)if (queue_push && write_select_q\[e\]) begin$/\1if ((queue_push \&\& write_select_q[e]) || e == 0) begin/
