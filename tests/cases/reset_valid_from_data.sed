# a valid output is driven from an unreset data register
/(\.A([^)]*),$/{
N
s/(\.A([^)]*),\(\n *\.Y(fill_out_valid));\)$/(.A(fill_out_data[0]),\1/
s/(\.A([^)]*),\(\n *\.Y(up_valid));\)$/(.A(up_data[0]),\1/
}
