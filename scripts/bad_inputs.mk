# the own checks on their bad inputs, once both levels are built
.PHONY: bad_inputs

bad_inputs:
	scripts/bad_inputs
