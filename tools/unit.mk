# ============================================================================
# unit.mk : unit testbenches in the simulator
# ============================================================================

UNIT_WORK    := build/unit
UNIT_RTL     := rtl/vrf_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)) \
                $(wildcard sim/*.sv)
UNIT_BENCHES := $(filter-out vrf_xcheck_tb,$(basename $(notdir $(wildcard tests/unit/*_tb.sv))))

.PHONY: unit unit-fail-once $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@tools/unit_run.sh $(UNIT_WORK) $* $(UNIT_RTL) tests/unit/$*.sv

# The forwarding bench against a slice whose reads ignore the forwarded word
unit-fail-once:
	@rm -rf $(UNIT_WORK)/fault && mkdir -p $(UNIT_WORK)/fault
	sed 's/assign forward_term = forward_word\[o\] & {64{forward_e2_q\[o\]}};/assign forward_term = '"'"'0;/' \
	    rtl/slice/vrf_read_xbar.sv > $(UNIT_WORK)/fault/vrf_read_xbar.sv
	! cmp -s rtl/slice/vrf_read_xbar.sv $(UNIT_WORK)/fault/vrf_read_xbar.sv
	@if tools/unit_run.sh $(UNIT_WORK)/fault vrf_slice_forward_tb \
	    $(filter-out rtl/slice/vrf_read_xbar.sv,$(UNIT_RTL)) $(UNIT_WORK)/fault/vrf_read_xbar.sv \
	    tests/unit/vrf_slice_forward_tb.sv; then \
	    echo "unit-fail-once: the forwarding bench passed a slice without forwarded data"; exit 1; fi
	@echo "unit-fail-once: the forwarding bench failed on its bad input"
