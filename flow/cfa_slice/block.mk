# Slice block

cfa_slice_RTL := rtl/cfa_pkg.sv $(sort $(wildcard rtl/cfa_slice*.sv)) rtl/cfa_regfile_128x64.sv rtl/cfa_clock_gate.sv
cfa_slice_BLACKBOXES :=
cfa_slice_MACROS := fakeregfile_128x64
cfa_slice_SYNTH_VT := LVT
cfa_slice_PERIOD := 937
cfa_slice_SYNTH := $(cfa_slice_BLACKBOXES) $(cfa_slice_MACROS) $(cfa_slice_SYNTH_VT) $(cfa_slice_PERIOD)

$(eval $(call block_rules,cfa_slice))
$(eval $(call view_rules,cfa_slice,3_place))
$(eval $(call view_rules,cfa_slice,5_1_grt,views_grt))
$(eval $(call view_rules,cfa_slice,6_final,views_final))
