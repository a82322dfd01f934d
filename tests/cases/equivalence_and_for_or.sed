0,/^\( *\)OR2x2_ASAP7_75t_R /s//\1AND2x2_ASAP7_75t_R /
