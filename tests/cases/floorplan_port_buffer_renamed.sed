# A core port buffer renamed: a cell that is no port buffer then stands in the channel rows, and its
# core port meets no port buffer.
s/core_port_buffer17 /stray_cell17 /g
