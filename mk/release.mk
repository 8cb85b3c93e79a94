# The release that make signoff, the views and the checks judge. Release 1.1 is release 1.0's top
# with its clock branches trimmed (make top-trim); RELEASE=1.0 judges release 1.0's own top.
RELEASE ?= 1.1

ifeq ($(RELEASE),1.0)
TOP_JUDGED_STAGE := top-final
TOP_JUDGED = $(TOP_ECO)
TOP_SIGNOFF := signoff/xpc_top.toml
else ifeq ($(RELEASE),1.1)
TOP_JUDGED_STAGE := top-trim
TOP_JUDGED = $(TOP_TRIM)
TOP_SIGNOFF := signoff/xpc_top_trim.toml
else
$(error RELEASE is 1.0 or 1.1, not $(RELEASE))
endif
