# banks no longer hold their cores off for a forwarded write that the pending head waits for
s/^\( *| (head_valid & !forward_apply & (wait_count_q >= 5'(HOLD_OFF_CYCLES - 1)))\)$/\1;/
/^ *| (head_valid & !forward_apply & pending_head_known & pending_head_here$/d
/^ *& head_before_pending);$/d
