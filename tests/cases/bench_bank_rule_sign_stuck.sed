# the bank rule also holds the cores off while the pending head is older than the forwarded head
s/^\( *assign queue_before_pending = \)token_older(queue_head_token_q, pending_head_token);$/\1pending_head_token != queue_head_token_q;/
s/^\( *assign dist_before_pending = \)token_older(dist_token, pending_head_token);$/\1pending_head_token != dist_token;/
