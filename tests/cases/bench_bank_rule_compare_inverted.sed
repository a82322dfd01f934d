# the bank rule's token compare fires only for equal tokens, so it never holds the cores off
s/^\( *& \)token_older(head_token, pending_head_token));$/\1(pending_head_token == head_token));/
