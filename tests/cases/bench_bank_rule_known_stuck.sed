# the bank rule no longer sees a known pending head, so it never holds the cores off
s/^\( *| (head_valid & !forward_apply & \)pending_head_known\( & pending_head_here\)$/\11'b0\2/
