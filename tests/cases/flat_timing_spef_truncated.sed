# the partition's SPEF cut off after its name map and ports, as a copy taken while it is written
/^\*D_NET/,$d
