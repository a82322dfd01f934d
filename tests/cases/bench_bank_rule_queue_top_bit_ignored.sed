# the bank rule's compare of the queue head ignores the top token bit, so it is wrong only where
# the two tokens straddle a multiple of 2,048
s/^\( *assign queue_before_pending = \)token_older(queue_head_token_q, pending_head_token);$/\1(queue_head_token_q != pending_head_token) \&\& !(pending_head_token[TOKEN_W-2:0] < queue_head_token_q[TOKEN_W-2:0]);/
