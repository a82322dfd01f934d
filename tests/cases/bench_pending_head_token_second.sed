# after two retirements the registered head token is the second retired entry's, not the new head's
s/^    head_token_q <= retire_two ? candidate_token\[2\] :/    head_token_q <= 1'b0 ? candidate_token[2] :/
