# the bank rule also holds the cores off while the pending head is older than the forwarded head
s/^\( *& \)token_older(head_token, pending_head_token));$/\1(pending_head_token != head_token));/
