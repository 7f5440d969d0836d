# memory BIST fault bench: a stuck bit in one bank of each partition in turn
FAULT_BUILD ?= build/tb/fault
FAULT_THREADS ?= 4
FAULT_PARTITIONS ?= 0 1 2 3

FAULT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FAULT_SRAM := $(FAULT_KIT)/sg13g2_sram/verilog
# the final top's sources, as the design description of its configuration lists them
FAULT_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))

# the stuck-bit model stands in for the kit's 512x16 two-port macro
FAULT_MODELS := $(FAULT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(FAULT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(FAULT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(FAULT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(FAULT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(FAULT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	tests/sram_2p512x16_stuck.sv

.PHONY: bist-fault $(addprefix bist-fault-,$(FAULT_PARTITIONS))

bist-fault: $(addprefix bist-fault-,$(FAULT_PARTITIONS))

$(FAULT_BUILD)/tb: $(FAULT_RTL) $(FAULT_MODELS) tests/tde_bist_fault_tb.sv
	mkdir -p $(FAULT_BUILD)
	verilator --binary --timing -j $(FAULT_THREADS) --build-jobs $(FAULT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL --timescale 1ns/1ps --top-module tde_bist_fault_tb -Mdir $(FAULT_BUILD) -o tb \
		$(FAULT_RTL) $(FAULT_MODELS) tests/tde_bist_fault_tb.sv > $(FAULT_BUILD)/build.log 2>&1 \
		|| { tail -n 20 $(FAULT_BUILD)/build.log; exit 1; }

# the bench prints BENCH PASS last only when BIST_FAIL names the partition and its signature alone differs
$(addprefix bist-fault-,$(FAULT_PARTITIONS)): bist-fault-%: $(FAULT_BUILD)/tb
	$(FAULT_BUILD)/tb +fault_scope=u_glcm$* +fault_partition=$* > $(FAULT_BUILD)/partition$*.log 2>&1; \
		grep -E 'stuck bit|BIST_SIG|BENCH' $(FAULT_BUILD)/partition$*.log; \
		grep -v '^- ' $(FAULT_BUILD)/partition$*.log | tail -n 1 | grep -qx 'BENCH PASS' \
		|| { tail -n 5 $(FAULT_BUILD)/partition$*.log; exit 1; }
	@echo "partition $*: stuck bank flagged"
