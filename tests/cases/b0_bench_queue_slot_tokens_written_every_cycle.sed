# every slot of every forwarded queue takes the distribution register's token in every cycle, and its
# row, strobes and data only on its push
s/^\( *\)if (queue_push && write_select_q\[e\]) begin$/\1queue_token_q[e] <= dist_token;\n&/
