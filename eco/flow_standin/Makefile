# A stand-in for the layout flow, for the cases of eco-release-bad (eco/base.mk). It takes the
# flow's targets and variables, runs no tool and notes each call in STANDIN_LOG. Its run of
# release 1.1's ECO script writes the top DEF in RESULTS_DIR again with its middle byte changed,
# as a rebuild of the base that no longer matches release 1.1's would. The DEF that it reads
# there may be a link into another build area: the link is replaced, its target is not written.
ifndef STANDIN_LOG
$(error STANDIN_LOG is not set)
endif

.PHONY: standin $(MAKECMDGOALS)
$(MAKECMDGOALS): standin
	@:

standin:
	echo "$(strip $(MAKECMDGOALS) $(notdir $(RUN_SCRIPT)))" >> $(STANDIN_LOG)
ifeq ($(notdir $(RUN_SCRIPT)),eco.tcl)
	def=$(RESULTS_DIR)/6_final.def && \
	cp --remove-destination "$$(readlink -f $$def)" $$def && \
	offset=$$(($$(stat -c %s $$def) / 2)) && \
	byte=$$(od -An -tu1 -j $$offset -N 1 $$def) && \
	printf "\\$$(printf %o $$((byte ^ 1)))" | dd of=$$def bs=1 seek=$$offset conv=notrunc status=none
endif
