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

# Each bench of a mended fault against the RTL with that fault put back. The
# function's arguments: bench, RTL file, sed script.
define unit_fault_once
	@rm -rf $(UNIT_WORK)/fault_$(1) && mkdir -p $(UNIT_WORK)/fault_$(1)
	sed $(3) $(2) > $(UNIT_WORK)/fault_$(1)/$(notdir $(2))
	! cmp -s $(2) $(UNIT_WORK)/fault_$(1)/$(notdir $(2))
	@if tools/unit_run.sh $(UNIT_WORK)/fault_$(1) $(1) \
	    $(filter-out $(2),$(UNIT_RTL)) $(UNIT_WORK)/fault_$(1)/$(notdir $(2)) tests/unit/$(1).sv; then \
	    echo "unit-fail-once: $(1) passed the RTL with its fault put back"; exit 1; fi
	@echo "unit-fail-once: $(1) failed on the RTL with its fault put back"
endef

.PHONY: unit-fail-once-faults
unit-fail-once: unit-fail-once-faults

# The mended faults, one bench for each file they touched
unit-fail-once-faults:
	$(call unit_fault_once,vrf_apb_reset_tb,rtl/top/vrf_apb_regs.sv,\
	    -e 's/if (pready_q) begin/if (pready_q \&\& apb_psel \&\& apb_penable) begin/' \
	    -e 's/pready_q  <= !dropped_q \&\& apb_psel \&\& apb_penable;/pready_q  <= 1'"'"'b1;/')
	$(call unit_fault_once,vrf_read_latency_tb,rtl/slice/vrf_slice.sv,\
	    -e 's/ | ~read_admit\[p\];/;/')
	$(call unit_fault_once,vrf_read_hold_tb,rtl/slice/vrf_addr_gen_index.sv,\
	    -e 's/ \& lane_bank_busy\[req_bank_q\[k\]\];/;/')
	$(call unit_fault_once,vrf_apb_cutoff_tb,rtl/top/vrf_apb_regs.sv,\
	    -e '/^      pending_q <= 1.b0;$$/d' \
	    -e 's/^      dropped_q <= 1.b0;$$/      dropped_q <= pending_q;/' \
	    -e 's/^  logic pending_q;/  logic pending_q = 1'"'"'b0;/')
	$(call unit_fault_once,vrf_pass_hold_tb,rtl/slice/vrf_pass_buffer.sv,\
	    -e 's/(lane_taken\[k\] \&\& wait_count_q\[k\] != 3'"'"'d4)/(waiting[k] \&\& wait_count_q[k] != 3'"'"'d4)/')
# read order and admission mutants of the slice
	$(call unit_fault_once,vrf_read_latency_tb,rtl/slice/vrf_lane_order.sv,\
	    -e 's/\& (|(bank_x \& load_bank\[y \/ 2\]));/\& ((x == 4 \&\& y == 3) | (|(bank_x \& load_bank[y \/ 2])));/')
	$(call unit_fault_once,vrf_read_latency_tb,rtl/slice/vrf_lane_order.sv,\
	    -e 's/~|(read_next\[2\*p +: 2\] \& ~read_first\[2\*p +: 2\]);/~(read_next[2*p] \& ~read_first[2*p]) \& ~(read_next[2*p+1] \& ~read_first[2*p+1] \& (p != 0));/')
	$(call unit_fault_once,vrf_read_latency_tb,rtl/slice/vrf_lane_order.sv,\
	    -e 's/~|(read_next\[2\*p +: 2\] \& ~read_first\[2\*p +: 2\]);/~(read_next[2*p] \& ~read_first[2*p]) \& ~(read_next[2*p+1] \& ~read_first[2*p+1] \& (p != 1));/')
	$(call unit_fault_once,vrf_read_latency_tb,rtl/slice/vrf_lane_order.sv,\
	    -e 's/~|(read_next\[2\*p +: 2\] \& ~read_first\[2\*p +: 2\]);/~(read_next[2*p] \& ~read_first[2*p]) \& ~(read_next[2*p+1] \& ~read_first[2*p+1] \& (p != 2));/')

