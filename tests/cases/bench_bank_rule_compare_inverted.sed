# the bank rule's token compares fire only for equal tokens, so they never hold the cores off
s/^\( *assign queue_before_pending = \)token_older(queue_head_token_q, pending_head_token);$/\1(pending_head_token == queue_head_token_q);/
s/^\( *assign dist_before_pending = \)token_older(dist_token, pending_head_token);$/\1(pending_head_token == dist_token);/
