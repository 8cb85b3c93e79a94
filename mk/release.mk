# The top that make signoff, the views and the checks judge: the top after its ECO on the routed
# database. Releases 1.0 and 1.1 are rebuilt from their own commits (README, Releases).
TOP_JUDGED_STAGE := top-final
TOP_JUDGED = $(TOP_ECO)
TOP_SIGNOFF := signoff/xpc_top.toml
