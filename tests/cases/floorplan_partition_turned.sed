# the north-east partition left in R0, so that its core pins face the spine
s/^\( *- u_part1 spm_partition + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
