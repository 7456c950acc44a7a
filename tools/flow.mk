# Place and route tool for the physical targets of the root Makefile

export OPENROAD_EXE = /usr/local/bin/laypnr
PNR_BATCH = $(OPENROAD_EXE) -exit -no_splash

# Log lines that fail the placement check: an SDC object that matches
# nothing, or an endpoint without a constraint
PNR_LOG_FAILURES = not found\.|unconstrained endpoints

