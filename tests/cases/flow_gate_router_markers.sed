s/router markers [0-9]*, wiring faults [0-9]*/router markers 0, wiring faults 2/
s/^wiring_faults [0-9]*/wiring_faults 2/
