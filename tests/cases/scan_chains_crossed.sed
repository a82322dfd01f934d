# chain 0 takes the scan input of chain 1
s/(\.A(scan_in\[0\]),/(.A(scan_in[1]),/
