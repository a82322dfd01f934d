# the bank rule's token compare fires only for equal tokens, so it never holds the cores off
s/^\( *assign queue_before_pending = \)token_older(queue_head_token_q, pending_head_token);$/\1pending_head_token == queue_head_token_q;/
s/^\( *assign dist_before_pending = \)token_older(dist_token, pending_head_token);$/\1pending_head_token == dist_token;/
