# Release 1.1's final layouts must be rebuilt exactly before the next ECO is made on them.
# Their digests are keyed by path in the build area.
ECO_BASE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
BASE_BUILD ?= build
ECO_BASE_DIGESTS = $(ECO_BASE_PROJECT)/eco/base.sha256
ECO_BASE_FILES = tde_glcm/6_final.def tde_top/eco/6_final.def tde_glcm/6_final.gds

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

eco-base-check:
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

eco-base-check-bad:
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

# A base that differs from release 1.1's in one byte of the top DEF, as in the first case of
# eco-base-check-bad, must stop the change: the ECO target fails and makes no ECO folder,
# and the release target, with its layouts taken as built, fails at the base check before
# the ECO's steps. Both makes run in the case's folder, with their own check and sign-off
# folders, and do not keep going after a failure.
ECO_RELEASE_BAD = $(CHECKS_BUILD)/eco_release_bad
ECO_RELEASE_FLOW = $(ECO_RELEASE_BAD)/flow
eco_release_make = $(MAKE) --no-print-directory --no-keep-going -C $(ECO_BASE_PROJECT) FLOW_BUILD=$(abspath $(ECO_RELEASE_FLOW)) \
	CHECKS_BUILD=$(abspath $(ECO_RELEASE_BAD))/checks SIGNOFF_BUILD=$(abspath $(ECO_RELEASE_BAD))/signoff

.PHONY: eco-release-bad
eco-release-bad:
	rm -rf $(ECO_RELEASE_BAD)
	mkdir -p $(ECO_RELEASE_FLOW)/tde_glcm $(ECO_RELEASE_FLOW)/tde_top/eco $(ECO_RELEASE_FLOW)/tde_top/stamps
	$(foreach file,$(ECO_BASE_FILES),ln -s $(eco_base_source)/$(file) $(ECO_RELEASE_FLOW)/$(file) &&) true
	ln -s $(eco_base_source)/tde_top/stamps/eco.done $(ECO_RELEASE_FLOW)/tde_top/stamps/eco.done
	cp --remove-destination $(eco_base_source)/tde_top/eco/6_final.def $(ECO_RELEASE_FLOW)/tde_top/eco/6_final.def
	def=$(ECO_RELEASE_FLOW)/tde_top/eco/6_final.def; \
	offset=$$(($$(stat -c %s $$def) / 2)); \
	byte=$$(od -An -tu1 -j $$offset -N 1 $$def) && \
	printf "\\$$(printf %o $$((byte ^ 1)))" | dd of=$$def bs=1 seek=$$offset conv=notrunc status=none
	test $$(cmp -l $(eco_base_source)/tde_top/eco/6_final.def $(ECO_RELEASE_FLOW)/tde_top/eco/6_final.def | wc -l) -eq 1
	! $(eco_release_make) eco-function-top -o $(abspath $(ECO_RELEASE_FLOW))/tde_top/stamps/eco.done \
		> $(ECO_RELEASE_BAD)/eco_function.log 2>&1
	cat $(ECO_RELEASE_BAD)/eco_function.log
	grep -q "^flow/tde_top/eco/6_final.def: differs$$" $(ECO_RELEASE_BAD)/eco_function.log
	test ! -e $(ECO_RELEASE_FLOW)/tde_top/eco_function
	test ! -e $(ECO_RELEASE_FLOW)/tde_top/stamps/eco_function.key
	! $(eco_release_make) signoff SIGNOFF_LAYOUTS= > $(ECO_RELEASE_BAD)/signoff.log 2>&1
	cat $(ECO_RELEASE_BAD)/signoff.log
	grep -q "^flow/tde_top/eco/6_final.def: differs$$" $(ECO_RELEASE_BAD)/signoff.log
	! grep -q "eco-source\|stage sign-off" $(ECO_RELEASE_BAD)/signoff.log
	test ! -e $(ECO_RELEASE_FLOW)/tde_top/eco_function
	@echo "eco_release_bad: a differing base stops the ECO and the release run, logs in $(ECO_RELEASE_BAD)"
