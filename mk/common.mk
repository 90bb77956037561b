# Tools, content stamps and logged runs for the level makefiles

ifndef COMMON_MK
COMMON_MK := 1

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
export FLOW_HOME THREADS
export TMPDIR := /tmp

.DELETE_ON_ERROR:

# Content stamps
# The checkout is laid anew each session while build/ is kept, so file
# dates say nothing. A stage depends on a stamp under build/ that holds the
# SHA-256 of its inputs and its settings, and the stamp is rewritten only
# when those change.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2) && echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$$(notdir $$@): inputs changed"; fi
endef

# Logged runs
# $(call logged,LOG,COMMAND) keeps the output in LOG and prints the run
# time, or the end of the log when the command fails.
define logged
@mkdir -p $(dir $(1))
@echo "$(notdir $(basename $(1))): started, log in $(1)"
@start=$$(date +%s); \
if $(2) > $(1) 2>&1; then \
	echo "$(notdir $(basename $(1))): done in $$(( $$(date +%s) - start )) s"; \
else \
	tail -n 40 $(1); \
	echo "$(notdir $(basename $(1))): FAILED after $$(( $$(date +%s) - start )) s"; \
	exit 1; \
fi
endef

FORCE:
.PHONY: FORCE

endif
