# the head token loaded from the queue on a pop with two or more writes queued loses bit 0
s/^\( *\)queue_head_token_q <= queue_next_token;$/\1queue_head_token_q <= {queue_next_token[TOKEN_W-1:1], 1'b0};/
