# every stage checks its inputs by content, so a fresh checkout with an old build/ redoes only what changed
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all
all: signoff

include mk/release.mk
include $(filter-out mk/release.mk,$(sort $(wildcard mk/*.mk)))
