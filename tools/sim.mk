# gate-level and four-state simulation by Poppy
SIM_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_PROJECT)/build/sim
SIM_THREADS ?= 4
POPPY ?= poppy
POPPY_SIM = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -DFUNCTIONAL

# the simulator's command as the project's own make files call it
SIM_RUN = $(POPPY_SIM)

# Switching activity of the nets below a scope, written as SAIF when the run ends. The
# window opens at a time in ps and closes with the run. Zero-width pulses are not counted.
# $(1) file, $(2) scope, $(3) start in ps
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# netlists under test: placed now, 6_final.v once routed
SIM_GLCM_NETLIST ?= $(SIM_PROJECT)/build/flow/tde_glcm/3_place.v
SIM_TOP_NETLIST ?= $(SIM_PROJECT)/build/flow/tde_top/3_place.v
SIM_TOP_RTL ?= $(TOP_FILES)

# kit models: cells, and the memories' behavioural views
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_CELLS := $(SIM_CELL_MODELS) $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SRAM := $(SIM_KIT)/sg13g2_sram/verilog
SIM_MACRO_VIEWS := $(foreach macro,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
	$(SIM_SRAM)/$(macro).v)
SIM_MACROS := $(SIM_MACRO_VIEWS) $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-shift-glcm scan-shift-top scan-shift-bad scan-shift-spare-bad reset-xcheck reset-xcheck-netlist reset-xcheck-bad sim-checks

sim-checks: scan-shift reset-xcheck reset-xcheck-netlist

scan-shift: scan-shift-glcm scan-shift-top

# Scan shift: the chains are traced first, and the simulation runs even when the
# trace breaks a rule, so that both reports are seen. Either failure fails the target.
# $(1) run folder, $(2) netlists, $(3) trace options, $(4) simulation options
define scan_shift
	rm -rf $(SIM_BUILD)/$(1)
	mkdir -p $(SIM_BUILD)/$(1)
	python3 $(SIM_PROJECT)/scripts/clock_to_q.py $(SIM_CELL_MODELS) $(addprefix --netlist ,$(2)) --out $(SIM_BUILD)/$(1)/clock_to_q.sdf
	@status=0; \
	python3 $(SIM_PROJECT)/scripts/scan_chains.py $(addprefix --netlist ,$(2)) \
		$(addprefix --cells ,$(SIM_CELL_MODELS) $(SIM_MACRO_VIEWS)) \
		$(3) --out $(SIM_BUILD)/$(1) > $(SIM_BUILD)/$(1)/chains.log || status=1; \
	cat $(SIM_BUILD)/$(1)/chains.log; \
	test -f $(SIM_BUILD)/$(1)/scan_design.sv || exit 1; \
	start=$$(date +%s); \
	cd $(SIM_BUILD)/$(1) && $(POPPY_SIM) $(4) -sdf scan_shift_tb.dut=clock_to_q.sdf --top scan_shift_tb \
		$(SIM_PROJECT)/tests/scan/scan_shift_tb.sv scan_design.sv $(abspath $(2)) $(SIM_CELLS) $(SIM_MACROS) > sim.log 2>&1 || status=1; \
	grep -E "^(MISMATCH|FAIL|PASS|chains|group|spare_flop)" sim.log; \
	grep -q "^PASS scan shift" sim.log || status=1; \
	echo "scan shift simulation: $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

SCAN_GLCM_RUN ?= scan_glcm
scan-shift-glcm: $(SIM_GLCM_NETLIST)
	$(call scan_shift,$(SCAN_GLCM_RUN),$(SIM_GLCM_NETLIST),--top tde_glcm)

SCAN_TOP_GATES = --group-gate top=u_clkctl.u_gate_top.u_cell \
	$(foreach index,0 1 2 3,--group-gate 'u_glcm$(index)=u_clkctl.g_glcm[$(index)].u_gate.u_cell')

scan-shift-top: $(SIM_TOP_NETLIST) $(SIM_GLCM_NETLIST)
	$(call scan_shift,scan_top,$(SIM_TOP_NETLIST) $(SIM_GLCM_NETLIST),--top tde_top --partition tde_glcm \
		--non-scan 'u_clkctl.*' $(SCAN_TOP_GATES),-DSCAN_TOP)

# a partition netlist with the links of chains 2 and 5 crossed, which both the trace and the simulation must reject
scan-shift-bad: $(SIM_GLCM_NETLIST)
	mkdir -p $(SIM_BUILD)/scan_bad_input
	python3 $(SIM_PROJECT)/tests/scan/swap_links.py $(SIM_GLCM_NETLIST) $(SIM_BUILD)/scan_bad_input/tde_glcm.v --cells $(SIM_CELL_MODELS)
	! $(MAKE) --no-print-directory scan-shift-glcm SIM_GLCM_NETLIST=$(SIM_BUILD)/scan_bad_input/tde_glcm.v SCAN_GLCM_RUN=scan_bad
	grep -q "^MISS chain 2: scan_out\[2\] is fed from scan_in\[5\]" $(SIM_BUILD)/scan_bad/chains.log
	grep -q "^MISMATCH chain 2 " $(SIM_BUILD)/scan_bad/sim.log
	grep -q "^MISMATCH chain 5 " $(SIM_BUILD)/scan_bad/sim.log
	@echo "scan shift rejects the crossed chains"

# the top's netlist with the scan enables of its spare flops tied high, so that they shift
# on the capture pulse, which the simulation must reject
scan-shift-spare-bad: $(SIM_TOP_NETLIST) $(SIM_GLCM_NETLIST)
	mkdir -p $(SIM_BUILD)/scan_spare_bad_input
	perl -0pe 's/(sg13g2_sdfrbpq_\d spare_flop_\d+_0 \((?:[^;]*?))\.SCE\([^)]*\)/$${1}.SCE(1'"'"'b1)/g' \
		$(SIM_TOP_NETLIST) > $(SIM_BUILD)/scan_spare_bad_input/tde_top.v
	test $$(grep -c "SCE(1'b1)" $(SIM_BUILD)/scan_spare_bad_input/tde_top.v) -eq 8
	! $(MAKE) --no-print-directory scan-shift-top SIM_TOP_NETLIST=$(SIM_BUILD)/scan_spare_bad_input/tde_top.v
	grep -q "^FAIL spare_flop_" $(SIM_BUILD)/scan_top/sim.log
	@echo "scan shift rejects spare flops that do not capture"

# Four-state reset check from an unknown start, on the RTL or on the netlists.
# $(1) run folder, $(2) design files, $(3) simulation options
define reset_check
	@status=0; \
	start=$$(date +%s); \
	$(POPPY_SIM) $(3) --top reset_xcheck_tb $(SIM_PROJECT)/tests/reset/reset_xcheck_tb.sv $(2) $(SIM_CELLS) $(SIM_MACROS) \
		> $(SIM_BUILD)/$(1)/sim.log 2>&1 || status=1; \
	grep -E "^(UNKNOWN|FAIL|PASS|samples|ready)" $(SIM_BUILD)/$(1)/sim.log; \
	grep -q "^PASS reset check" $(SIM_BUILD)/$(1)/sim.log || status=1; \
	echo "reset check: $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

RESET_RUN ?= reset_rtl
reset-xcheck: $(SIM_TOP_RTL)
	rm -rf $(SIM_BUILD)/$(RESET_RUN)
	mkdir -p $(SIM_BUILD)/$(RESET_RUN)
	$(call reset_check,$(RESET_RUN),$(SIM_TOP_RTL))

reset-xcheck-netlist: $(SIM_TOP_NETLIST) $(SIM_GLCM_NETLIST)
	rm -rf $(SIM_BUILD)/reset_netlist
	mkdir -p $(SIM_BUILD)/reset_netlist
	python3 $(SIM_PROJECT)/scripts/clock_to_q.py $(SIM_CELL_MODELS) --netlist $(SIM_TOP_NETLIST) --netlist $(SIM_GLCM_NETLIST) \
		--out $(SIM_BUILD)/reset_netlist/clock_to_q.sdf
	$(call reset_check,reset_netlist,$(SIM_TOP_NETLIST) $(SIM_GLCM_NETLIST),-sdf reset_xcheck_tb.dut=$(SIM_BUILD)/reset_netlist/clock_to_q.sdf)

# the RTL with the staging memory's full flag left out of its reset, which the check must reject
reset-xcheck-bad:
	mkdir -p $(SIM_BUILD)/reset_bad_input
	python3 $(SIM_PROJECT)/tests/reset/drop_reset.py rtl/tde_ref_stage.sv full $(SIM_BUILD)/reset_bad_input/tde_ref_stage.sv
	! $(MAKE) --no-print-directory reset-xcheck RESET_RUN=reset_bad \
		SIM_TOP_RTL="$(patsubst rtl/tde_ref_stage.sv,$(SIM_BUILD)/reset_bad_input/tde_ref_stage.sv,$(SIM_TOP_RTL))"
	grep -q "^FAIL ref_ready unknown" $(SIM_BUILD)/reset_bad/sim.log
	@echo "reset check rejects the register without reset"
