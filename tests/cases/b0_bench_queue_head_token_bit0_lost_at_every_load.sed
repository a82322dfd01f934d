# the queue-head token register loses bit 0 at every load, from the queue on a pop and from the
# distribution register
s/^\( *\)queue_head_token_q <= queue_next_token;$/\1queue_head_token_q <= {queue_next_token[TOKEN_W-1:1], 1'b0};/
s/^\( *\)queue_head_token_q <= dist_token;$/\1queue_head_token_q <= {dist_token[TOKEN_W-1:1], 1'b0};/
