# the buffer in front of scan_out[1] becomes an inverter
/(\.A([^)]*),$/{
N
s/^\( *\)BUF[^ ]* \([^ ]* (\.A([^)]*),\n *\.Y(scan_out\[1\]));\)$/\1INVx2_ASAP7_75t_R \2/
}
