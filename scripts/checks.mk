# Project checks of the targets that sign-off does not measure, on the newest layout of
# each level. Every input can be named on the command line.
CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_PROJECT)/build/checks
CHECKS_FLOW ?= $(CHECKS_PROJECT)/build/flow
CHECKS_THREADS ?= 4
CHECKS_OPENROAD ?= openroad
CHECKS_STA ?= sta
CHECKS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
CHECKS_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECKS_RC ?= $(CHECKS_PLATFORM)/setRC.tcl
CHECKS_CORNERS ?= slow fast
CHECKS_SCRIPTS := $(CHECKS_PROJECT)/scripts
CHECKS_CASES := $(CHECKS_PROJECT)/tests/cases

# kit views by corner
stdcell_corner_slow = slow_1p08V_125C
stdcell_corner_fast = fast_1p32V_m40C
stdcell_corner_typ = typ_1p20V_25C
sram_corner_slow = slow_1p08V_125C
sram_corner_fast = fast_1p32V_m55C
sram_corner_typ = typ_1p20V_25C
CHECKS_SRAMS_tde_glcm = RM_IHPSG13_2P_512x16_c2_bm_bist
CHECKS_SRAMS_tde_top = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# the partition's abstract and timing views, as the top was built with them
CHECKS_GLCM_VIEWS ?= $(CHECKS_FLOW)/tde_glcm

# $(1) level, $(2) corner
checks_libs = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_$(stdcell_corner_$(2)).lib \
	$(foreach macro,$(CHECKS_SRAMS_$(1)),$(CHECKS_SRAM)/lib/$(macro)_$(sram_corner_$(2)).lib) \
	$(if $(filter tde_top,$(1)),$(CHECKS_GLCM_VIEWS)/tde_glcm_$(2).lib)
checks_lefs = $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(CHECKS_SRAMS_$(1)),$(CHECKS_SRAM)/lef/$(macro).lef) \
	$(if $(filter tde_top,$(1)),$(CHECKS_GLCM_VIEWS)/tde_glcm.lef)

# layouts: the stage written last, with the extracted parasitics once routed and
# estimated ones before, and the top's final layout where it exists
checks_newest = $(firstword $(shell ls -t $(addprefix $(CHECKS_FLOW)/$(1)/,$(TOP_FINAL)/6_final.def 6_final.def 5_route.def 4_cts.def \
	3_place.def) 2> /dev/null))
GLCM_CHECK_DEF ?= $(call checks_newest,tde_glcm)
TOP_CHECK_DEF ?= $(call checks_newest,tde_top)
GLCM_CHECK_SPEF ?= $(if $(filter %/6_final.def,$(GLCM_CHECK_DEF)),$(GLCM_CHECK_DEF:.def=.spef))
TOP_CHECK_SPEF ?= $(if $(filter %/6_final.def,$(TOP_CHECK_DEF)),$(TOP_CHECK_DEF:.def=.spef))
# chosen once, so that every session of a run reads the same files
GLCM_CHECK_DEF := $(GLCM_CHECK_DEF)
TOP_CHECK_DEF := $(TOP_CHECK_DEF)
GLCM_CHECK_SPEF := $(GLCM_CHECK_SPEF)
TOP_CHECK_SPEF := $(TOP_CHECK_SPEF)
checks_def_tde_glcm = $(GLCM_CHECK_DEF)
checks_def_tde_top = $(TOP_CHECK_DEF)
checks_spef_tde_glcm = $(GLCM_CHECK_SPEF)
checks_spef_tde_top = $(TOP_CHECK_SPEF)

# One session of a check script. It prints the figures and misses, keeps the whole log
# and exits as the script did. $(1) level, $(2) script, $(3) log name, $(4) tool,
# $(5) settings
define checks_session
( mkdir -p $(CHECKS_BUILD)/$(1) && cd $(CHECKS_BUILD)/$(1) && $(5) \
	$(4) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(CHECKS_SCRIPTS)/$(2).tcl > $(3).log 2>&1; \
	result=$$?; grep -E '^(FIGURE|MISS|[a-z_]+: )' $(3).log; \
	echo "$(1) $(3): exit $$result, log in $(CHECKS_BUILD)/$(1)/$(3).log"; exit $$result )
endef

# $(1) level
checks_layout = CHECK_LEFS="$(call checks_lefs,$(1))" CHECK_DEF="$(checks_def_$(1))" \
	CHECK_RC="$(CHECKS_RC)" CHECK_OUT="$(CHECKS_BUILD)/$(1)"
# $(1) level, $(2) mode, $(3) corner
checks_timing = CHECK_LIBS="$(call checks_libs,$(1),$(3))" CHECK_SPEF="$(checks_spef_$(1))" CHECK_CORNER=$(3) \
	CHECK_SDC="$(CHECKS_PROJECT)/constraints/$(1).$(2).sdc"

.PHONY: checks check-clocks check-hold-buffers check-channels check-ir-shift check-ir-func flat-timing
.PHONY: check-via-names check-via-names-bad
.PHONY: flat-netlists checks-bad check-clocks-bad check-hold-buffers-bad check-channels-bad check-ir-shift-bad flat-timing-bad

checks: check-clocks check-hold-buffers check-channels check-ir-shift check-ir-func check-ir-flat check-ir-flat-shift flat-timing \
	check-via-names check-fill-spacing
checks-bad: check-clocks-bad check-hold-buffers-bad check-channels-bad check-ir-shift-bad check-ir-flat-bad check-ir-flat-shift-bad \
	flat-timing-bad check-via-names-bad cell-counts-bad buffer-removal-bad check-fill-spacing-bad

# Clock insertion and skew in functional mode, and the shift slots in shift mode. The
# partition runs first at each corner and leaves its sinks' spread after its clock pin,
# which the top adds to its arrival at each partition's pin.
INSERTION_LIMIT ?= 5.1
SKEW_LIMIT ?= 0.8
SLOT_SEPARATION ?= 8.0
CLOCK_SLOTS ?= shift_top shift_glcm0 shift_glcm1 shift_glcm2 shift_glcm3
checks_limits = INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) SLOT_SEPARATION=$(SLOT_SEPARATION)
# $(1) level, $(2) mode, $(3) corner, $(4) log name, $(5) more settings
checks_clocks = $(call checks_session,$(1),check_clocks,$(4),$(CHECKS_OPENROAD),$(call checks_layout,$(1)) \
	$(call checks_timing,$(1),$(2),$(3)) $(checks_limits) $(5))
checks_inner = $(CHECKS_BUILD)/tde_glcm/clocks_$(1).txt

check-clocks:
	@status=0; \
	$(foreach corner,$(CHECKS_CORNERS),\
	$(call checks_clocks,tde_glcm,func,$(corner),clocks_func_$(corner),CLOCK_SUMMARY=$(call checks_inner,$(corner))) || status=1; \
	$(call checks_clocks,tde_top,func,$(corner),clocks_func_$(corner),BLOCK_CLOCKS=$(call checks_inner,$(corner))) || status=1; \
	$(call checks_clocks,tde_top,shift,$(corner),clocks_shift_$(corner),BLOCK_CLOCKS=$(call checks_inner,$(corner)) \
		CLOCK_SLOTS="$(CLOCK_SLOTS)") || status=1;) \
	exit $$status

# One bank's clock 4 ns late fails insertion and skew in the partition, and one
# partition's clock pin 1 ns late fails the slot after it at the top.
check-clocks-bad:
	@$(call checks_clocks,tde_glcm,func,slow,clocks_func_slow_inner,CLOCK_SUMMARY=$(CHECKS_BUILD)/tde_glcm/clocks_bad.txt)
	@! $(call checks_clocks,tde_glcm,func,slow,clocks_bad,CHECK_EDIT=$(CHECKS_CASES)/clocks_late_bank.tcl)
	grep -q "^MISS insertion: clk reaches u_bank_test0.u_sram.u_macro/A_CLK" $(CHECKS_BUILD)/tde_glcm/clocks_bad.log
	grep -q "^MISS skew: clk sinks spread" $(CHECKS_BUILD)/tde_glcm/clocks_bad.log
	@! $(call checks_clocks,tde_top,shift,slow,clocks_bad,BLOCK_CLOCKS=$(CHECKS_BUILD)/tde_glcm/clocks_bad.txt \
		CLOCK_SLOTS="$(CLOCK_SLOTS)" CHECK_EDIT=$(CHECKS_CASES)/clocks_late_partition.tcl)
	grep -q "^MISS slots: shift_glcm2 pulses .* after shift_glcm1" $(CHECKS_BUILD)/tde_top/clocks_bad.log

# Hold repair cells, by the repair's names and the delay cells, against the cell area
HOLD_AREA_LIMIT ?= 10
checks_hold = $(call checks_session,$(1),check_hold_buffers,$(2),$(CHECKS_OPENROAD),$(call checks_layout,$(1)) \
	HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) $(3))

check-hold-buffers:
	@status=0; \
	$(call checks_hold,tde_glcm,hold_buffers) || status=1; \
	$(call checks_hold,tde_top,hold_buffers) || status=1; \
	exit $$status

check-hold-buffers-bad:
	@! $(call checks_hold,tde_glcm,hold_buffers_bad,CHECK_EDIT=$(CHECKS_CASES)/hold_buffers_added.tcl)
	grep -q "^MISS hold: 4[0-9]* cells take" $(CHECKS_BUILD)/tde_glcm/hold_buffers_bad.log

# Plain channels between the partitions at the top
CHANNEL_LIMIT ?= 40
checks_channels = $(call checks_session,tde_top,check_channels,$(1),$(CHECKS_OPENROAD),$(call checks_layout,tde_top) \
	CHANNEL_LIMIT=$(CHANNEL_LIMIT) PARTITION_MASTER=tde_glcm $(2))

check-channels:
	@$(call checks_channels,channels)

check-channels-bad:
	@! $(call checks_channels,channels_bad,CHECK_EDIT=$(CHECKS_CASES)/channel_wide.tcl)
	grep -q "^MISS channels: u_glcm2-u_glcm3 is 60.00 um wide" $(CHECKS_BUILD)/tde_top/channels_bad.log
	grep -q "^MISS channels: channel_case .* stands in u_glcm0-u_glcm1" $(CHECKS_BUILD)/tde_top/channels_bad.log

# vias that both levels' layouts name alike, which the GDS merge joins into one cell
check-via-names:
	python3 $(CHECKS_SCRIPTS)/check_via_names.py $(checks_def_tde_glcm) $(checks_def_tde_top)

check-via-names-bad:
	mkdir -p $(CHECKS_BUILD)
	! python3 $(CHECKS_SCRIPTS)/check_via_names.py $(CHECKS_CASES)/via_names_partition.def \
		$(CHECKS_CASES)/via_names_top.def > $(CHECKS_BUILD)/via_names_bad.log
	cat $(CHECKS_BUILD)/via_names_bad.log
	grep -q "^MISS via: via5_6_6000_2000_1_6_840_840 differs" $(CHECKS_BUILD)/via_names_bad.log

# Fill against drawn metal on TopMetal1 and TopMetal2 in the top's GDS with the partitions
# merged in. The sign-off command's DRC of the top takes each partition as a black box, and
# the partition's abstract leaves out its fill, so neither level's DRC sees the top's straps
# against a partition's own fill. The python needs the klayout module.
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_TOP_GDS ?= $(CHECKS_FLOW)/tde_top/$(TOP_FINAL)/6_1_merged.gds
.PHONY: check-fill-spacing check-fill-spacing-bad
check-fill-spacing:
	$(CHECKS_KLAYOUT_PYTHON) $(CHECKS_SCRIPTS)/check_fill_spacing.py $(CHECKS_TOP_GDS)

# a fill piece abutting a strap on TopMetal2, and one 3.5 um from a strap on TopMetal1
check-fill-spacing-bad:
	mkdir -p $(CHECKS_BUILD)
	$(CHECKS_KLAYOUT_PYTHON) $(CHECKS_PROJECT)/tests/flow/fill_spacing_case.py $(CHECKS_BUILD)/fill_spacing_bad.gds
	! $(CHECKS_KLAYOUT_PYTHON) $(CHECKS_SCRIPTS)/check_fill_spacing.py $(CHECKS_BUILD)/fill_spacing_bad.gds \
		> $(CHECKS_BUILD)/fill_spacing_bad.log
	cat $(CHECKS_BUILD)/fill_spacing_bad.log
	grep -q "^MISS fill: 1 fill shapes on TopMetal2" $(CHECKS_BUILD)/fill_spacing_bad.log
	! grep -q "^MISS fill: .* on TopMetal1" $(CHECKS_BUILD)/fill_spacing_bad.log

# Static IR drop at the typical corner at 1.25 times the power, against each level's
# share of the drop, which its locked limits give at the workload's power. In shift
# the scan data toggles in half the shift cycles. The functional power is that of the
# heaviest functional run in the table of make power-runs, with every partition copy at
# the figure of the run's heaviest copy. The partition runs first and gives each copy its power.
IR_SCALE ?= 1.25
IR_SUPPLY ?= 1.2
SHIFT_TOGGLE ?= 0.5
IR_TAPS ?= 6
checks_limit = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' \
	$(CHECKS_PROJECT)/signoff/$(1).limits.toml)
checks_power_figure = $(shell python3 $(CHECKS_SCRIPTS)/power_table.py figure $(POWER_TABLE) func $(1))
IR_SHARE_tde_glcm ?= $(call checks_limit,tde_glcm)
IR_SHARE_tde_top ?= $(call checks_limit,tde_top)
IR_POWER_MW_tde_glcm ?= $(call checks_power_figure,tde_glcm)
IR_POWER_MW_tde_top ?= $(call checks_power_figure,tde_top)
checks_taps_tde_top = IR_TAPS=$(IR_TAPS)

# Every IR run that solves both rails leaves a short report: the drop of each rail, the
# power, the feed points and the worst instance. The hand-off takes these six.
IR_REPORTS = $(CHECKS_BUILD)/reports
HANDOFF_IR_REPORTS = $(addprefix $(IR_REPORTS)/ir_,tde_glcm_func.rpt tde_glcm_shift.rpt tde_top_func.rpt tde_top_shift.rpt \
	flat_func.rpt flat_shift.rpt)

# $(1) level, $(2) mode, $(3) log name, $(4) report, $(5) more settings
checks_ir = $(call checks_session,$(1),check_ir_shift,$(3),$(CHECKS_OPENROAD),$(call checks_layout,$(1)) \
	$(call checks_timing,$(1),$(2),typ) IR_MODE=$(2) IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) SHIFT_TOGGLE=$(SHIFT_TOGGLE) \
	IR_SHARE=$(IR_SHARE_$(1)) IR_POWER_MW=$(IR_POWER_MW_$(1)) $(checks_taps_$(1)) IR_REPORT=$(4) $(5))
checks_block_power = $(CHECKS_BUILD)/tde_glcm/power_$(1).txt

check-ir-shift:
	@status=0; \
	$(call checks_ir,tde_glcm,shift,ir_shift,$(IR_REPORTS)/ir_tde_glcm_shift.rpt,\
		POWER_SUMMARY=$(call checks_block_power,shift)) || status=1; \
	$(call checks_ir,tde_top,shift,ir_shift,$(IR_REPORTS)/ir_tde_top_shift.rpt,\
		BLOCK_POWER=$(call checks_block_power,shift)) || status=1; \
	exit $$status

check-ir-func:
	@status=0; \
	$(call checks_ir,tde_glcm,func,ir_func,$(IR_REPORTS)/ir_tde_glcm_func.rpt,\
		POWER_SUMMARY=$(call checks_block_power,func)) || status=1; \
	$(call checks_ir,tde_top,func,ir_func,$(IR_REPORTS)/ir_tde_top_func.rpt,\
		BLOCK_POWER=$(call checks_block_power,func)) || status=1; \
	exit $$status

# the top fed at one tap a rail
check-ir-shift-bad:
	@$(call checks_ir,tde_glcm,shift,ir_shift_inner,$(CHECKS_BUILD)/tde_glcm/ir_shift_inner.rpt,\
		POWER_SUMMARY=$(CHECKS_BUILD)/tde_glcm/power_bad.txt)
	@! $(call checks_ir,tde_top,shift,ir_shift_bad,$(CHECKS_BUILD)/tde_top/ir_shift_bad.rpt,\
		BLOCK_POWER=$(CHECKS_BUILD)/tde_glcm/power_bad.txt CHECK_EDIT=$(CHECKS_CASES)/ir_one_tap.tcl)
	grep -q "^MISS ir: VDD drops" $(CHECKS_BUILD)/tde_top/ir_shift_bad.log
	grep -q "^MISS ir: VSS drops" $(CHECKS_BUILD)/tde_top/ir_shift_bad.log

# Flat timing: each level's netlist written from the layout that sign-off extracted, so
# that it names every cell of its parasitics, then one session a mode and corner in the
# timer on sign-off's parasitics of both levels. Sessions run side by side on one thread
# each, as many as CHECKS_THREADS allows and at most four. Run flat-netlists before a
# single session such as flat-timing-shift-fast.
FLAT_GLCM_DEF ?= $(CHECKS_FLOW)/tde_glcm/6_final.def
FLAT_TOP_DEF ?= $(CHECKS_FLOW)/tde_top/$(TOP_FINAL)/6_final.def
FLAT_GLCM_PARASITICS ?= $(CHECKS_PROJECT)/build/signoff/tde_glcm/parasitics
FLAT_TOP_PARASITICS ?= $(CHECKS_PROJECT)/build/signoff/$(TOP_SIGNOFF)/parasitics
FLAT_GLCM_SPEF_slow ?= $(FLAT_GLCM_PARASITICS)/slow_1p08V_125C.spef
FLAT_GLCM_SPEF_fast ?= $(FLAT_GLCM_PARASITICS)/fast_1p32V_m40C.spef
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_PARASITICS)/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_PARASITICS)/fast_1p32V_m40C.spef
FLAT_MODES ?= func capture bist shift
FLAT_CORNERS ?= slow fast
FLAT_INSTANCES ?= u_glcm0 u_glcm1 u_glcm2 u_glcm3
FLAT_SESSIONS ?= $(firstword $(filter $(CHECKS_THREADS),1 2 3) 4)
FLAT_BUILD = $(CHECKS_BUILD)/flat
FLAT_TABLE = $(FLAT_BUILD)/flat_timing.tsv
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
checks_netlist = $(call checks_session,flat,write_netlist,netlist_$(1),$(CHECKS_OPENROAD),\
	CHECK_LEFS="$(call checks_lefs,$(1))" CHECK_DEF="$(2)" NETLIST=$(FLAT_BUILD)/$(1).v)

# Sign-off's report beside the parasitics must list the layout among its inputs, so that
# parasitics left from an older layout are never read. $(1) layout, $(2) parasitics
flat_extracted = test -f "$(1)" || { echo "MISS input: layout '$(1)' is missing"; exit 2; }; \
	test -f "$(2)" || { echo "MISS input: parasitics '$(2)' are missing"; exit 2; }; \
	grep -q "\"$$(sha256sum < $(1) | cut -c1-64)\"" $(dir $(2))../report.json \
	|| { echo "MISS parasitics: $(2) is not sign-off's extraction of $(1)"; exit 2; }

# One session, with all its output in its log. $(1) mode, $(2) corner, $(3) log name,
# $(4) the top's parasitics, $(5) the partition's, $(6) more settings
flat_session = ( mkdir -p $(FLAT_BUILD) && cd $(FLAT_BUILD) && exec > $(3).log 2>&1; \
	$(call flat_extracted,$(FLAT_TOP_DEF),$(4)); \
	$(call flat_extracted,$(FLAT_GLCM_DEF),$(5)); \
	CHECK_MODE=$(1) CHECK_CORNER=$(2) FLAT_TOP=tde_top FLAT_ROW=$(FLAT_BUILD)/$(3).tsv \
	FLAT_LIBS="$(call checks_libs,tde_glcm,$(2)) $(foreach macro,$(CHECKS_SRAMS_tde_top),$(CHECKS_SRAM)/lib/$(macro)_$(sram_corner_$(2)).lib)" \
	FLAT_NETLISTS="$(FLAT_BUILD)/tde_glcm.v $(FLAT_BUILD)/tde_top.v" FLAT_SDC="$(CHECKS_PROJECT)/constraints/tde_top.$(1).sdc" \
	FLAT_SPEF="$(4)" FLAT_BLOCK_SPEF="$(5)" FLAT_INSTANCES="$(FLAT_INSTANCES)" $(6) \
	$(CHECKS_STA) -no_init -no_splash -threads 1 -exit $(CHECKS_SCRIPTS)/flat_timing.tcl )
# $(1) log name, $(2) exit status
flat_report = grep -E '^(FIGURE|MISS|[a-z_]+: )' $(FLAT_BUILD)/$(1).log; \
	echo "flat $(1): exit $(2), log in $(FLAT_BUILD)/$(1).log"; test "$(2)" = 0
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
# $(1) mode_corner
flat_top_spef = $(FLAT_TOP_SPEF_$(call flat_corner,$(1)))
flat_glcm_spef = $(FLAT_GLCM_SPEF_$(call flat_corner,$(1)))
flat_run = $(call flat_session,$(call flat_mode,$(1)),$(call flat_corner,$(1)),flat_$(1),$(call flat_top_spef,$(1)),$(call flat_glcm_spef,$(1)))

.PHONY: $(foreach run,$(FLAT_RUNS),flat-timing-$(subst _,-,$(run)))

flat-netlists:
	@$(call checks_netlist,tde_glcm,$(FLAT_GLCM_DEF))
	@$(call checks_netlist,tde_top,$(FLAT_TOP_DEF))

# The sessions start in the background, a new one whenever one ends. Each leaves its exit
# status and its row of the table, and a session without a row counts as failed.
flat-timing: flat-netlists
	@rm -f $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/flat_$(run).tsv $(FLAT_BUILD)/flat_$(run).exit) $(FLAT_TABLE)
	@start=$$(date +%s); running=0; \
	$(foreach run,$(FLAT_RUNS),\
	if [ $$running -ge $(FLAT_SESSIONS) ]; then wait -n; else running=$$((running + 1)); fi; \
	{ $(call flat_run,$(run)); \
		echo $$? > $(FLAT_BUILD)/flat_$(run).exit; } & ) \
	wait; \
	status=0; \
	$(foreach run,$(FLAT_RUNS),\
	{ $(call flat_report,flat_$(run),$$(cat $(FLAT_BUILD)/flat_$(run).exit 2> /dev/null || echo none)); } || status=1;) \
	{ printf 'mode\tcorner\tsetup_ns\thold_ns\tboundary_setup_ns\tboundary_hold_ns\n'; \
	$(foreach run,$(FLAT_RUNS),cat $(FLAT_BUILD)/flat_$(run).tsv 2> /dev/null \
		|| { printf '%s\t%s\tnone\tnone\tnone\tnone\n' $(call flat_mode,$(run)) $(call flat_corner,$(run)); status=1; };) \
	} > $(FLAT_TABLE); \
	column -t $(FLAT_TABLE); \
	echo "flat timing: $(words $(FLAT_RUNS)) sessions, $(FLAT_SESSIONS) at once, $$(( $$(date +%s) - start )) s, table in $(FLAT_TABLE)"; \
	exit $$status

$(foreach run,$(FLAT_RUNS),flat-timing-$(subst _,-,$(run))): flat-timing-%:
	@$(call flat_run,$(subst -,_,$*)); result=$$?; $(call flat_report,flat_$(subst -,_,$*),$$result)

# One buffer on the broadcast into u_glcm2 9 ns slow fails setup, u_glcm3 left without
# parasitics fails the annotation, and the partition's parasitics named as the top's and
# a missing file fail before the timer starts.
flat-timing-bad: flat-netlists
	@! $(call flat_session,func,slow,flat_bad,$(FLAT_TOP_SPEF_slow),$(FLAT_GLCM_SPEF_slow),\
		CHECK_EDIT=$(CHECKS_CASES)/flat_slow_crossing.tcl)
	grep -q "^MISS setup: worst slack -" $(FLAT_BUILD)/flat_bad.log
	grep -q "^MISS boundary setup: worst slack -" $(FLAT_BUILD)/flat_bad.log
	grep "^flat_timing: " $(FLAT_BUILD)/flat_bad.log
	@! $(call flat_session,func,slow,flat_bad_annotation,$(FLAT_TOP_SPEF_slow),$(FLAT_GLCM_SPEF_slow),\
		FLAT_INSTANCES="u_glcm0 u_glcm1 u_glcm2")
	grep "^MISS parasitics: [0-9]* loaded nets lack them" $(FLAT_BUILD)/flat_bad_annotation.log
	@! $(call flat_session,func,slow,flat_bad_extraction,$(FLAT_GLCM_SPEF_slow),$(FLAT_GLCM_SPEF_slow))
	grep "^MISS parasitics: .* is not sign-off's extraction of" $(FLAT_BUILD)/flat_bad_extraction.log
	@! $(call flat_session,func,slow,flat_bad_missing,$(FLAT_TOP_SPEF_slow),$(FLAT_BUILD)/missing.spef)
	grep "^MISS input: parasitics '.*missing.spef' are missing" $(FLAT_BUILD)/flat_bad_missing.log

# Static IR drop of both levels together. Every partition copy's cells and supply grid are
# drawn into the top and fed at the top's taps alone, and the drop is held to the
# specification's 2% per rail at 1.25 times the power. The partition runs first and gives
# each of its cells its power and its own drop, which splits the flat drop between the
# levels. In func the power is that of check-ir-func, and the top's own cells take the
# level's figure less its partitions. In shift every cell takes the timer's
# power at the shift activity of check-ir-shift.
IR_FLAT_LIMIT ?= 2.0
IR_FLAT_POWER_MW ?= $(call checks_power_figure,tde_glcm)
IR_FLAT_TOP_POWER_MW ?= $(call checks_power_figure,tde_top)
FLAT_IR_BUILD = $(CHECKS_BUILD)/flat_ir
# $(1) step, $(2) power list, $(3) log name, $(4) mode
checks_ir_settings = FLAT_STEP=$(1) IR_RUN=$(3) IR_MODE=$(4) CHECK_OUT=$(FLAT_IR_BUILD) POWER_LIST=$(FLAT_IR_BUILD)/$(2) \
	IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) SHIFT_TOGGLE=$(SHIFT_TOGGLE) IR_POWER_MW=$(IR_FLAT_POWER_MW) \
	CHECK_RC="$(CHECKS_RC)"
# $(1) log name, $(2) power list, $(3) mode
checks_ir_partition = $(call checks_session,flat_ir,check_ir_flat,$(1),$(CHECKS_OPENROAD),\
	CHECK_LEFS="$(call checks_lefs,tde_glcm)" CHECK_DEF="$(GLCM_CHECK_DEF)" $(call checks_timing,tde_glcm,$(3),typ) \
	$(call checks_ir_settings,partition,$(2),$(1),$(3)))
# $(1) log name, $(2) power list, $(3) mode, $(4) report, $(5) more settings
checks_ir_flat = $(call checks_session,flat_ir,check_ir_flat,$(1),$(CHECKS_OPENROAD),\
	CHECK_LEFS="$(call checks_lefs,tde_top) $(foreach macro,$(CHECKS_SRAMS_tde_glcm),$(CHECKS_SRAM)/lef/$(macro).lef)" \
	CHECK_DEF="$(TOP_CHECK_DEF)" $(call checks_timing,tde_top,$(3),typ) $(call checks_ir_settings,flat,$(2),$(1),$(3)) \
	BLOCK_LEFS="$(call checks_lefs,tde_glcm)" BLOCK_DEF="$(GLCM_CHECK_DEF)" PARTITION_MASTER=tde_glcm \
	TOP_POWER_MW=$(IR_FLAT_TOP_POWER_MW) IR_TAPS=$(IR_TAPS) IR_FLAT_LIMIT=$(IR_FLAT_LIMIT) \
	IR_SHARE_PARTITION=$(IR_SHARE_tde_glcm) IR_SHARE_TOP=$(IR_SHARE_tde_top) IR_REPORT=$(4) $(5))

.PHONY: check-ir-flat check-ir-flat-bad check-ir-flat-shift check-ir-flat-shift-bad

check-ir-flat:
	@$(call checks_ir_partition,partition,power_partition.txt,func)
	@$(call checks_ir_flat,flat,power_partition.txt,func,$(IR_REPORTS)/ir_flat_func.rpt)

check-ir-flat-shift:
	@$(call checks_ir_partition,partition_shift,power_partition_shift.txt,shift)
	@$(call checks_ir_flat,flat_shift,power_partition_shift.txt,shift,$(IR_REPORTS)/ir_flat_shift.rpt)

# the flat top fed at one tap a rail
check-ir-flat-bad:
	@$(call checks_ir_partition,partition_bad,power_bad.txt,func)
	@! $(call checks_ir_flat,flat_bad,power_bad.txt,func,$(FLAT_IR_BUILD)/flat_bad.rpt,CHECK_EDIT=$(CHECKS_CASES)/ir_one_tap.tcl)
	grep -q "^MISS ir: VDD drops" $(FLAT_IR_BUILD)/flat_bad.log
	grep -q "^MISS ir: VSS drops" $(FLAT_IR_BUILD)/flat_bad.log

check-ir-flat-shift-bad:
	@$(call checks_ir_partition,partition_shift_bad,power_shift_bad.txt,shift)
	@! $(call checks_ir_flat,flat_shift_bad,power_shift_bad.txt,shift,$(FLAT_IR_BUILD)/flat_shift_bad.rpt,\
		CHECK_EDIT=$(CHECKS_CASES)/ir_one_tap.tcl)
	grep -q "^MISS ir: VDD drops .* flat in shift" $(FLAT_IR_BUILD)/flat_shift_bad.log
	grep -q "^MISS ir: VSS drops .* flat in shift" $(FLAT_IR_BUILD)/flat_shift_bad.log
	grep -q "^result: failed" $(FLAT_IR_BUILD)/flat_shift_bad.rpt

# The top's spare flip-flops stay on the chains and at the places that they hold in release
# 1.1's top: both netlists are traced and the spares' places compared. The bad case swaps the
# scan inputs of two spares in a copy of the final netlist, which the comparison must reject.
SPARE_CHAINS_BUILD = $(CHECKS_BUILD)/spare_chains
SPARE_CHAINS_BASE ?= $(CHECKS_FLOW)/tde_top/eco/6_final.v
SPARE_CHAINS_FINAL ?= $(CHECKS_FLOW)/tde_top/$(TOP_FINAL)/6_final.v
# $(1) folder, $(2) top netlist
spare_chains_trace = python3 $(CHECKS_SCRIPTS)/scan_chains.py --netlist $(2) --netlist $(CHECKS_FLOW)/tde_glcm/6_final.v \
	$(addprefix --cells ,$(SIM_CELL_MODELS) $(SIM_MACRO_VIEWS)) --top tde_top --partition tde_glcm --non-scan 'u_clkctl.*' \
	$(SCAN_TOP_GATES) --out $(SPARE_CHAINS_BUILD)/$(1) > $(SPARE_CHAINS_BUILD)/$(1).log; \
	grep " spare_flop_" $(SPARE_CHAINS_BUILD)/$(1)/chain_order.txt > $(SPARE_CHAINS_BUILD)/$(1)/spares.txt
spare_chains_compare = ( test $$(wc -l < $(SPARE_CHAINS_BUILD)/base/spares.txt) -eq 8 \
	&& diff $(SPARE_CHAINS_BUILD)/base/spares.txt $(SPARE_CHAINS_BUILD)/$(1)/spares.txt )

.PHONY: check-spare-chains check-spare-chains-bad
check-spare-chains:
	rm -rf $(SPARE_CHAINS_BUILD)
	mkdir -p $(SPARE_CHAINS_BUILD)
	$(call spare_chains_trace,base,$(SPARE_CHAINS_BASE))
	$(call spare_chains_trace,final,$(SPARE_CHAINS_FINAL))
	cat $(SPARE_CHAINS_BUILD)/final/spares.txt
	$(call spare_chains_compare,final)
	@echo "spare flops on their chains at their places"

check-spare-chains-bad: check-spare-chains
	first=$$(perl -0ne 'print $$1 if /spare_flop_1_0 \([^;]*?\.SCD\(([^)]*)\)/' $(SPARE_CHAINS_FINAL)); \
	second=$$(perl -0ne 'print $$1 if /spare_flop_2_0 \([^;]*?\.SCD\(([^)]*)\)/' $(SPARE_CHAINS_FINAL)); \
	test -n "$$first" && test -n "$$second" && \
	FIRST="$$first" SECOND="$$second" perl -0pe \
		's/(spare_flop_1_0 \([^;]*?\.SCD\()[^)]*\)/$${1}$$ENV{SECOND})/; s/(spare_flop_2_0 \([^;]*?\.SCD\()[^)]*\)/$${1}$$ENV{FIRST})/' \
		$(SPARE_CHAINS_FINAL) > $(SPARE_CHAINS_BUILD)/swapped.v
	! cmp -s $(SPARE_CHAINS_FINAL) $(SPARE_CHAINS_BUILD)/swapped.v
	$(call spare_chains_trace,swapped,$(SPARE_CHAINS_BUILD)/swapped.v)
	! $(call spare_chains_compare,swapped)
	@echo "the comparison rejects swapped spare flops"
