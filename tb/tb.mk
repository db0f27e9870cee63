# Testbench targets

# Scan shift simulation through every chain of the final netlists. The flat
# top takes the slice netlist that its views were written from.
SCAN_SLICE_DIR ?= build/flow/rob_slice
SCAN_TOP_DIR ?= build/flow/rob_top

.PHONY: check-scan-shift check-scan-shift-slice check-scan-shift-top

check-scan-shift: check-scan-shift-slice check-scan-shift-top

check-scan-shift-slice:
	scripts/scan_shift.sh slice --netlist $(SCAN_SLICE_DIR)/6_final.v \
	  --chains $(SCAN_SLICE_DIR)/3_2_stitch.chains.tsv

check-scan-shift-top:
	scripts/scan_shift.sh top --netlist $(SCAN_TOP_DIR)/6_final.v \
	  --chains $(SCAN_TOP_DIR)/3_2_stitch.chains.tsv \
	  --slice-netlist $(SCAN_SLICE_DIR)/6_final.v \
	  --slice-chains $(SCAN_SLICE_DIR)/3_2_stitch.chains.tsv
