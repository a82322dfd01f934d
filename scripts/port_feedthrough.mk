# top ports that run straight to a partition pin, and the buffer behind that pin
# PORT_DEF_EDIT names a sed script run on a copy of the top's DEF, so that a faulty case can be
# shown to fail.
PORT_DEF_EDIT ?=

.PHONY: port_feedthrough

port_feedthrough: build/khulna_spm/final.def build/spm_partition/final.def $(PORT_DEF_EDIT)
	$(if $(PORT_DEF_EDIT),sed -f $(PORT_DEF_EDIT) build/khulna_spm/final.def |) scripts/port_feedthrough \
	  --top-def $(if $(PORT_DEF_EDIT),-,build/khulna_spm/final.def) --block-def build/spm_partition/final.def
