s/^\(    - core_req_valid\[0\] ( PIN core_req_valid\[0\] )\) ( u_part[0-3] [^)]* )/\1/
