# a write in the bypass waits for pending entry 3 of its bank and row even when that entry is newer
s/^\( *older = queue_valid\[b\] ? head_newer\[e\] : \)older_dist_q\[e\];$/\1(e == 3) | older_dist_q[e];/
