ECO_SOURCE_MK := $(lastword $(MAKEFILE_LIST))
ECO_BUILD ?= build/eco
ECO_COPY = $(ECO_BUILD)/src
ECO_COPY_FOLDERS = rtl tb tests model doc designs
ECO_PATCHES = eco/rtl.patch eco/test.patch
ECO_CASES_BUILD = $(ECO_BUILD)/cases

.PHONY: eco-source eco-cases-written eco-cases-check eco-cases-check-bad

eco_copy_inputs = find $(ECO_COPY_FOLDERS) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' ! -path '*/obj_dir/*' \
	| LC_ALL=C sort
eco_copy_sums = (cd $(ECO_COPY) && find . -type f | LC_ALL=C sort | xargs sha256sum)

# The copy is rebuilt when the content of an input changes, which file times do not show after a
# checkout, and when a file of the copy itself has changed, as a planted fault changes it.
eco-source:
	@set -e; mkdir -p $(ECO_BUILD); \
	for folder in $(ECO_COPY_FOLDERS); do test -d $$folder || { echo "eco-source: no folder $$folder" >&2; exit 1; }; done; \
	files=$$($(eco_copy_inputs)); \
	sha256sum $$files $(ECO_PATCHES) $(ECO_SOURCE_MK) > $(ECO_BUILD)/source.key.new; \
	if cmp -s $(ECO_BUILD)/source.key.new $(ECO_BUILD)/source.key && test -d $(ECO_COPY) \
		&& $(eco_copy_sums) > $(ECO_BUILD)/source.sums.now && cmp -s $(ECO_BUILD)/source.sums.now $(ECO_BUILD)/source.sums; then \
		rm $(ECO_BUILD)/source.key.new $(ECO_BUILD)/source.sums.now; \
		echo "eco-source: $(ECO_COPY) is up to date"; \
		exit 0; \
	fi; \
	echo "eco-source: copying $(ECO_COPY_FOLDERS) to $(ECO_COPY)"; \
	rm -rf $(ECO_COPY) $(ECO_BUILD)/source.key $(ECO_BUILD)/source.sums $(ECO_BUILD)/source.sums.now; \
	mkdir -p $(ECO_COPY); \
	echo "$$files" | xargs cp --parents -t $(ECO_COPY); \
	for patch in $(ECO_PATCHES); do \
		echo "eco-source: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_COPY) < $$patch \
			|| { echo "eco-source: $$patch does not apply to the copy" >&2; exit 1; }; \
	done; \
	$(eco_copy_sums) > $(ECO_BUILD)/source.sums; \
	mv $(ECO_BUILD)/source.key.new $(ECO_BUILD)/source.key

# Every file that the patched model writes must equal the copy's own, and every case file of
# the copy must be one that it writes. $(1) the case folder compared.
eco_cases_compare = ( status=0; \
	test -s $(ECO_CASES_BUILD)/written/cases.txt || { echo "eco-cases-check: the patched model wrote no cases"; exit 1; }; \
	for file in $(ECO_CASES_BUILD)/written/*; do \
		cmp -s $$file $(1)/$$(basename $$file) \
			|| { echo "eco-cases-check: $(1)/$$(basename $$file) differs from the patched model's"; status=1; }; \
	done; \
	for file in $(1)/*.hex $(1)/cases.txt; do \
		test -e $(ECO_CASES_BUILD)/written/$$(basename $$file) \
			|| { echo "eco-cases-check: $$file is not written by the patched model"; status=1; }; \
	done; \
	exit $$status )

eco-cases-written: eco-source
	rm -rf $(ECO_CASES_BUILD)/written
	mkdir -p $(ECO_CASES_BUILD)/written
	python3 $(ECO_COPY)/model/make_cases.py --output $(ECO_CASES_BUILD)/written

eco-cases-check: eco-cases-written
	$(call eco_cases_compare,$(ECO_COPY)/tests/cases)
	@echo "eco-cases-check: every case of $(ECO_COPY)/tests/cases is the patched model's"

# the same comparison on a copy of the cases with one descriptor word changed, which it must reject
eco-cases-check-bad: eco-cases-written
	rm -rf $(ECO_CASES_BUILD)/bad
	cp -r $(ECO_COPY)/tests/cases $(ECO_CASES_BUILD)/bad
	sed -i '10y/0123456789abcdef/123456789abcdef0/' $(ECO_CASES_BUILD)/bad/mixture.desc.hex
	! $(call eco_cases_compare,$(ECO_CASES_BUILD)/bad) > $(ECO_CASES_BUILD)/bad.log 2>&1
	cat $(ECO_CASES_BUILD)/bad.log
	test "$$(cat $(ECO_CASES_BUILD)/bad.log)" = \
		"eco-cases-check: $(ECO_CASES_BUILD)/bad/mixture.desc.hex differs from the patched model's"
