SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
FLOW_DIR := $(CURDIR)/flow
export FLOW_DIR NUM_THREADS

COMMON_TCL := flow/common/platform.tcl flow/common/openroad.tcl
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -c

# A stamp holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on a change of content, never of date.
# $(call content_stamp,stamp,files,text)
define content_stamp
mkdir -p $(dir $(1)); \
{ cat $(2); printf '%s\n' '$(3)'; } | sha256sum > $(1).new; \
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call openroad_stage,script,input,output,log)
define openroad_stage
rm -f $(3); mkdir -p $(dir $(4)); \
echo "$(notdir $(1)): $(2) -> $(3)"; \
IN=$(abspath $(2)) OUT=$(abspath $(3)) STAGE_LOG=$(abspath $(4)) \
  /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(4).time \
  $(OPENROAD) $(1) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }; \
cat $(4).time
endef

.PHONY: FORCE
FORCE:
