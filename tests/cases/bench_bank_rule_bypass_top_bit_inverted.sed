# the bank rule's compare of the distribution register inverts that write's top token bit
s/^\( *assign dist_before_pending = \)token_older(dist_token, pending_head_token);$/\1(dist_token != pending_head_token) \&\& (dist_token[TOKEN_W-1] ^ pending_head_token[TOKEN_W-1] ^ (pending_head_token[TOKEN_W-2:0] < dist_token[TOKEN_W-2:0]));/
