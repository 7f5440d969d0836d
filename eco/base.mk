# Release 1.1's final layouts must be rebuilt exactly before the next ECO is made on them.
# Their digests are keyed by path in the build area.
ECO_BASE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
BASE_BUILD ?= build
ECO_BASE_DIGESTS = $(ECO_BASE_PROJECT)/eco/base.sha256
ECO_BASE_FILES = tde_glcm/6_final.def tde_top/eco/6_final.def tde_glcm/6_final.gds
# The stages that write them. The check and its cases wait for these, so that they read the
# base that a change would be made on, rebuilt where an input has changed.
ECO_BASE_STAMPS = $(FLOW_BUILD)/tde_glcm/stamps/final.done $(FLOW_BUILD)/tde_top/stamps/eco.done

# The GDS writer stamps the build time into the stream, so the GDS digest is taken with
# its dates set to zero. $(1) file
eco_base_digest = case $(1) in (*.gds) python3 $(ECO_BASE_PROJECT)/scripts/gds_digest.py $(1) ;; \
	(*) sha256sum $(1) ;; esac

# $(1) flow build folder, $(2) report
eco_base_check = mkdir -p $(dir $(2)) && \
	status=0 && \
	{ \
		echo "eco_base: $(1) against $(ECO_BASE_DIGESTS)"; \
		for file in $(ECO_BASE_FILES); do \
			key=flow/$$file; \
			expected=$$(awk -v key=$$key '$$2 == key { print $$1 }' $(ECO_BASE_DIGESTS)); \
			if [ -z "$$expected" ]; then \
				echo "$$key: no digest in $(ECO_BASE_DIGESTS)"; status=1; \
			elif [ ! -f $(1)/$$file ]; then \
				echo "$$key: missing"; status=1; \
			elif ! digest=$$($(call eco_base_digest,$(1)/$$file) 2>&1); then \
				echo "$$key: $$digest"; status=1; \
			elif [ "$${digest%% *}" = "$$expected" ]; then \
				echo "$$key: equal"; \
			else \
				echo "$$key: differs"; status=1; \
			fi; \
		done; \
	} > $(2) && \
	cat $(2) && \
	exit $$status

.PHONY: eco-base-digests eco-base-check eco-base-check-bad

eco-base-digests:
	( echo "# written by make eco-base-digests, the GDS digest by scripts/gds_digest.py"; \
	for file in $(ECO_BASE_FILES); do \
		digest=$$($(call eco_base_digest,$(BASE_BUILD)/flow/$$file)) || exit 1; \
		echo "$${digest%% *}  flow/$$file"; \
	done ) > $(ECO_BASE_DIGESTS).new || { rm $(ECO_BASE_DIGESTS).new; exit 1; }
	mv $(ECO_BASE_DIGESTS).new $(ECO_BASE_DIGESTS)
	cat $(ECO_BASE_DIGESTS)

eco-base-check: $(ECO_BASE_STAMPS)
	@$(call eco_base_check,$(FLOW_BUILD),$(CHECKS_BUILD)/eco_base.txt)

# Each case is a folder of links to the current build's files, in which one changed copy
# replaces a link: the top DEF with its middle byte changed, the partition GDS with one
# coordinate of its first boundary moved by a database unit, and the partition GDS with
# only two of its dates changed, which must still pass. A last case has no partition DEF
# and a GDS cut short.
ECO_BASE_BAD = $(CHECKS_BUILD)/eco_base_bad
eco_base_source = $(abspath $(FLOW_BUILD))

# $(1) case
eco_base_links = mkdir -p $(ECO_BASE_BAD)/$(1)/tde_glcm $(ECO_BASE_BAD)/$(1)/tde_top/eco && \
	$(foreach file,$(ECO_BASE_FILES),ln -s $(eco_base_source)/$(file) $(ECO_BASE_BAD)/$(1)/$(file) &&) true
# $(1) case, $(2) file
eco_base_copy = cp --remove-destination $(eco_base_source)/$(2) $(ECO_BASE_BAD)/$(1)/$(2)
# $(1) case, $(2) file, $(3) byte offset: the byte's lowest bit is inverted in place
eco_base_flip = byte=$$(od -An -tu1 -j $(3) -N 1 $(ECO_BASE_BAD)/$(1)/$(2)) && \
	printf "\\$$(printf %o $$((byte ^ 1)))" | dd of=$(ECO_BASE_BAD)/$(1)/$(2) bs=1 seek=$(3) conv=notrunc status=none
# $(1) case, $(2) file, $(3) count of bytes that differ from the current build's
eco_base_changed = test $$(cmp -l $(eco_base_source)/$(2) $(ECO_BASE_BAD)/$(1)/$(2) | wc -l) -eq $(3)
# $(1) file, $(2) byte offset, $(3) record header in hex
gds_record_at = test "$$(od -An -tx1 -j $(2) -N 4 $(1) | tr -d ' \n')" = $(3)
# $(1) case, $(2) report line
eco_base_reports = grep -q "^$(2)$$" $(ECO_BASE_BAD)/$(1).txt

eco-base-check-bad: $(ECO_BASE_STAMPS)
	rm -rf $(ECO_BASE_BAD)

	$(call eco_base_links,def_byte)
	$(call eco_base_copy,def_byte,tde_top/eco/6_final.def)
	$(call eco_base_flip,def_byte,tde_top/eco/6_final.def,$$(($$(stat -c %s $(eco_base_source)/tde_top/eco/6_final.def) / 2)))
	$(call eco_base_changed,def_byte,tde_top/eco/6_final.def,1)
	@! ( $(call eco_base_check,$(ECO_BASE_BAD)/def_byte,$(ECO_BASE_BAD)/def_byte.txt) )
	$(call eco_base_reports,def_byte,flow/tde_top/eco/6_final.def: differs)

	# the first BOUNDARY record, followed by its LAYER, DATATYPE and XY headers
	$(call eco_base_links,gds_shape)
	$(call eco_base_copy,gds_shape,tde_glcm/6_final.gds)
	boundary=$$(LC_ALL=C grep -obUaP -m 1 '\x00\x04\x08\x00\x00\x06\x0d\x02..\x00\x06\x0e\x02..\x00.\x10\x03' \
		$(eco_base_source)/tde_glcm/6_final.gds | head -n 1 | cut -d : -f 1) && \
	test -n "$$boundary" && \
	$(call eco_base_flip,gds_shape,tde_glcm/6_final.gds,$$((boundary + 23)))
	$(call eco_base_changed,gds_shape,tde_glcm/6_final.gds,1)
	@! ( $(call eco_base_check,$(ECO_BASE_BAD)/gds_shape,$(ECO_BASE_BAD)/gds_shape.txt) )
	$(call eco_base_reports,gds_shape,flow/tde_glcm/6_final.gds: differs)

	# BGNLIB follows the 6-byte HEADER, and the first BGNSTR follows LIBNAME and UNITS.
	# The seconds of BGNLIB's first date and of that BGNSTR's second date are changed.
	$(call eco_base_links,gds_dates)
	$(call eco_base_copy,gds_dates,tde_glcm/6_final.gds)
	gds=$(ECO_BASE_BAD)/gds_dates/tde_glcm/6_final.gds && \
	structure=$$((34 + $$(od -An -tu2 --endian=big -j 34 -N 2 $$gds) + 20)) && \
	$(call gds_record_at,$$gds,6,001c0102) && \
	$(call gds_record_at,$$gds,$$structure,001c0502) && \
	$(call eco_base_flip,gds_dates,tde_glcm/6_final.gds,21) && \
	$(call eco_base_flip,gds_dates,tde_glcm/6_final.gds,$$((structure + 27)))
	$(call eco_base_changed,gds_dates,tde_glcm/6_final.gds,2)
	@( $(call eco_base_check,$(ECO_BASE_BAD)/gds_dates,$(ECO_BASE_BAD)/gds_dates.txt) )
	$(call eco_base_reports,gds_dates,flow/tde_glcm/6_final.gds: equal)

	$(call eco_base_links,missing)
	rm $(ECO_BASE_BAD)/missing/tde_glcm/6_final.def $(ECO_BASE_BAD)/missing/tde_glcm/6_final.gds
	head -c 1000000 $(eco_base_source)/tde_glcm/6_final.gds > $(ECO_BASE_BAD)/missing/tde_glcm/6_final.gds
	@! ( $(call eco_base_check,$(ECO_BASE_BAD)/missing,$(ECO_BASE_BAD)/missing.txt) )
	$(call eco_base_reports,missing,flow/tde_glcm/6_final.def: missing)
	$(call eco_base_reports,missing,flow/tde_glcm/6_final.gds: gds_digest: .*truncated.*)

	@echo "eco_base_bad: every case as expected, reports in $(ECO_BASE_BAD)"

# On a base that differs from release 1.1's, the ECO target and the release target must refuse
# the change. Each case is a build area of its own that holds the current build's layouts: their
# stamps are copied with their times, so that make finds them up to date, and the files that the
# base check and release 1.1's ECO read are links. Make runs there with the stand-in for the
# layout flow (eco/flow_standin), which runs no tool and notes each call.
# - def_byte: the top DEF is changed in one byte, as in the first case of eco-base-check-bad;
#   no layout step may run.
# - pending: the layouts are release 1.1's, but the recorded key of release 1.1's ECO differs,
#   as after a change to one of its inputs, so make rebuilds the base before the change; the
#   stand-in's rebuild writes the top DEF with one byte changed, which only a check of the
#   rebuilt base can find. That rebuild, and no other layout step, must run.
# In each case the ECO target fails and makes no ECO folder, and the release target, with its
# layouts taken as built, fails at the base check before the ECO's steps. The makes do not keep
# going after a failure. The pending case is set up twice, as pending for the ECO target and
# as pending_signoff for the release target.
ECO_RELEASE_BAD = $(CHECKS_BUILD)/eco_release_bad
eco_release_case = $(abspath $(ECO_RELEASE_BAD))/$(1)
eco_release_flow = $(call eco_release_case,$(1))/flow
eco_release_make = $(MAKE) --no-print-directory --no-keep-going -C $(ECO_BASE_PROJECT) \
	FLOW_BUILD=$(call eco_release_flow,$(1)) CHECKS_BUILD=$(call eco_release_case,$(1))/checks \
	SIGNOFF_BUILD=$(call eco_release_case,$(1))/signoff FLOW_HOME=$(ECO_BASE_PROJECT)/eco/flow_standin \
	STANDIN_LOG=$(call eco_release_case,$(1))/standin.log

# $(1) case
eco_release_setup = rm -rf $(call eco_release_case,$(1)) && \
	mkdir -p $(call eco_release_flow,$(1))/tde_glcm $(call eco_release_flow,$(1))/tde_top/eco \
		$(call eco_release_flow,$(1))/tde_top/signoff_parasitics && \
	$(foreach level,tde_glcm tde_top,cp -rp $(eco_base_source)/$(level)/stamps $(eco_base_source)/$(level)/constraints.sdc \
		$(call eco_release_flow,$(1))/$(level)/ &&) \
	rm -f $(call eco_release_flow,$(1))/tde_top/stamps/eco_function.* && \
	$(foreach file,$(ECO_BASE_FILES) tde_top/6_final.sdc,ln -s $(eco_base_source)/$(file) $(call eco_release_flow,$(1))/$(file) &&) \
	ln -s $(eco_base_source)/tde_top/signoff_parasitics/*.spef $(call eco_release_flow,$(1))/tde_top/signoff_parasitics/
# $(1) case: the first digit of release 1.1's ECO key is replaced
eco_release_pending = sed -i '1s/^./x/' $(call eco_release_flow,$(1))/tde_top/stamps/eco.key && \
	! cmp -s $(call eco_release_flow,$(1))/tde_top/stamps/eco.key $(eco_base_source)/tde_top/stamps/eco.key
# $(1) case, $(2) target, $(3) log: the make fails at the base check and makes no ECO folder
eco_release_refused = ! $(call eco_release_make,$(1)) $(2) > $(call eco_release_case,$(1))/$(3) 2>&1; \
	status=$$?; cat $(call eco_release_case,$(1))/$(3); test $$status -eq 0 && \
	grep -q "^flow/tde_top/eco/6_final.def: differs$$" $(call eco_release_case,$(1))/$(3) && \
	test ! -e $(call eco_release_flow,$(1))/tde_top/eco_function && \
	test ! -e $(call eco_release_flow,$(1))/tde_top/stamps/eco_function.key
# $(1) case: the stand-in ran release 1.1's ECO and its reports and nothing else
eco_release_rebuilt = cat $(call eco_release_case,$(1))/standin.log && \
	grep -qx "run eco.tcl" $(call eco_release_case,$(1))/standin.log && \
	! grep -vx "run eco.tcl\|do-6_report do-gds\|run report_place.tcl" $(call eco_release_case,$(1))/standin.log

.PHONY: eco-release-bad
eco-release-bad: $(ECO_BASE_STAMPS)
	rm -rf $(ECO_RELEASE_BAD)

	$(call eco_release_setup,def_byte)
	def=$(call eco_release_flow,def_byte)/tde_top/eco/6_final.def && \
	cp --remove-destination $(eco_base_source)/tde_top/eco/6_final.def $$def && \
	offset=$$(($$(stat -c %s $$def) / 2)) && \
	byte=$$(od -An -tu1 -j $$offset -N 1 $$def) && \
	printf "\\$$(printf %o $$((byte ^ 1)))" | dd of=$$def bs=1 seek=$$offset conv=notrunc status=none && \
	test $$(cmp -l $(eco_base_source)/tde_top/eco/6_final.def $$def | wc -l) -eq 1
	$(call eco_release_refused,def_byte,eco-function-top,eco_function.log)
	$(call eco_release_refused,def_byte,signoff SIGNOFF_LAYOUTS=,signoff.log)
	! grep -q "eco-source\|stage sign-off" $(call eco_release_case,def_byte)/signoff.log
	test ! -e $(call eco_release_case,def_byte)/standin.log

	$(call eco_release_setup,pending)
	$(call eco_release_pending,pending)
	$(call eco_release_refused,pending,eco-function-top,eco_function.log)
	$(call eco_release_rebuilt,pending)
	$(call eco_release_setup,pending_signoff)
	$(call eco_release_pending,pending_signoff)
	$(call eco_release_refused,pending_signoff,signoff SIGNOFF_LAYOUTS=,signoff.log)
	! grep -q "eco-source\|stage sign-off" $(call eco_release_case,pending_signoff)/signoff.log
	$(call eco_release_rebuilt,pending_signoff)
	@echo "eco_release_bad: a differing base, as built or as rebuilt, stops the ECO and the release run, logs in $(ECO_RELEASE_BAD)"
