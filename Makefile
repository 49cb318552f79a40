include flow/common/common.mk
include flow/slice/slice.mk
include flow/top/top.mk

.DEFAULT_GOAL := slice-place

.PHONY: check
check:
	bash scripts/check.sh
