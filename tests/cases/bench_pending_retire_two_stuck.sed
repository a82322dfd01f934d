# retire_two never holds, so at most one pending entry retires a cycle
s/^  assign retire_two = ready_q\[head_q\] & ready_q\[second\];$/  assign retire_two = 1'b0 \& ready_q[second];/
