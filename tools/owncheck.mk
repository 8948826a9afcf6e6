# Simulator command lines of the project's own checks in scripts/checks.mk.
# Arguments: top module, option file with sources and plusargs, log file.

OWNCHECK_TIMEOUT ?= 600

simulate_rtl = timeout $(OWNCHECK_TIMEOUT) poppy sim --seed 1 --timescale 1ns/1ps --top $(1) -f $(2) > $(3) 2>&1

# Netlists run from unknown values with the kit's cell models and without their timing
simulate_netlist = timeout $(OWNCHECK_TIMEOUT) poppy sim -nospecify --seed 1 --timescale 1ns/1ps --top $(1) -f $(2) > $(3) 2>&1
