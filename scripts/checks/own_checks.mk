# Project checks that the sign-off command does not make

FLOW_HOME ?= /opt/orfs/flow
OWN_CHECKS := build/own_checks
OWN_SIGNOFF := build/signoff
OWN_TOP := $(OWN_SIGNOFF)/dcn_top
OWN_SAMPLER := $(OWN_SIGNOFF)/dcn_sampler
OWN_OPENROAD := timeout 7200 openroad -exit -no_init -threads 4

OWN_CHECK_TARGETS := check-four-state check-latency check-scan-shift check-flat-timing check-ir-sum \
                     check-clock-slew check-accumulate-loop check-scan-only-paths check-final-cells \
                     check-reset-sweep

.PHONY: own-checks $(OWN_CHECK_TARGETS)

# Every check runs, and the target fails if any of them did
own-checks:
	@failed=""; \
	for check in $(OWN_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# No control output unknown after both resets, on the RTL and the final netlists
check-four-state:
	python3 scripts/checks/four_state.py --netlist $(OWN_TOP)/layout/final.v --netlist $(OWN_SAMPLER)/layout/final.v

# Last tap at partition 0 to out_valid, bound 22 cycles
check-latency:
	python3 scripts/checks/latency.py --case tests/cases/small --bound 22

# A pattern through every chain of both levels' final netlists
check-scan-shift:
	@status=0; \
	python3 scripts/checks/scan_shift.py $(OWN_SAMPLER)/layout/final.v --top dcn_sampler || status=1; \
	python3 scripts/checks/scan_shift.py $(OWN_TOP)/layout/final.v $(OWN_SAMPLER)/layout/final.v --top dcn_top \
	  || status=1; \
	mkdir -p $(OWN_CHECKS)/scan_shift; \
	python3 -c 'import re, sys; \
	  new, count = re.subn(r"(scan_out_gate0 \(.*?\.B\()[^)]*(\))", r"\1scan_enable\2", open(sys.argv[1]).read(), count=1, flags=re.S); \
	  open(sys.argv[2], "w").write(new); sys.exit(0 if count else 1)' \
	  $(OWN_TOP)/layout/final.v $(OWN_CHECKS)/scan_shift/bad_gate.v \
	  || { echo "scan_shift: no scan_out gate to spoil in the top netlist: FAIL"; status=1; }; \
	if python3 scripts/checks/scan_shift.py $(OWN_CHECKS)/scan_shift/bad_gate.v $(OWN_SAMPLER)/layout/final.v --top dcn_top \
	  > $(OWN_CHECKS)/scan_shift/bad_gate.log 2>&1; then \
	  echo "scan_shift: a scan_out gate on scan_enable passed: FAIL"; status=1; \
	else echo "scan_shift: a scan_out gate on scan_enable fails, as it must"; fi; \
	exit $$status

# Both levels flat with their own parasitics, one corner a session
check-flat-timing:
	@mkdir -p $(OWN_CHECKS)/flat_timing
	@status=0; \
	for corner in SS FF; do \
	  log=$(OWN_CHECKS)/flat_timing/$$corner.log; \
	  FLAT_CORNER=$$corner FLAT_TOP_DIR=$(OWN_TOP) FLAT_PARTITION_DIR=$(OWN_SAMPLER) \
	    FLAT_SDC=constraints/dcn_top.func.sdc FLAT_REPORT=$(OWN_CHECKS)/flat_timing/$$corner.txt \
	    FLOW_HOME=$(FLOW_HOME) timeout 7200 sta -no_splash -exit scripts/checks/flat_timing.tcl > $$log 2>&1 \
	    || status=1; \
	  grep '^flat_timing:' $$log || { echo "flat_timing: $$corner: no result, see $$log: FAIL"; status=1; }; \
	done; \
	log=$(OWN_CHECKS)/flat_timing/bad_input.log; \
	FLAT_BAD_INPUT=no_partition_spef FLAT_CORNER=SS FLAT_TOP_DIR=$(OWN_TOP) FLAT_PARTITION_DIR=$(OWN_SAMPLER) \
	  FLAT_SDC=constraints/dcn_top.func.sdc FLAT_REPORT=$(OWN_CHECKS)/flat_timing/bad_input.txt \
	  FLOW_HOME=$(FLOW_HOME) timeout 7200 sta -no_splash -exit scripts/checks/flat_timing.tcl > $$log 2>&1; \
	if grep -q '^flat_timing: .*drivers with loads have no parasitics.*FAIL' $$log; then \
	  echo "flat_timing: without the partitions' parasitics the check fails, as it must"; \
	else \
	  echo "flat_timing: the bad input (no partition parasitics) did not fail on annotation, see $$log: FAIL"; status=1; \
	fi; \
	exit $$status

# Worst static drop of the two levels added, limit 3%
check-ir-sum:
	python3 scripts/checks/ir_sum.py --top $(OWN_TOP)/report.json --partition $(OWN_SAMPLER)/report.json --limit 3.0

# Clock tree slew on the final layouts, where an SDC sets a -clock_path limit
check-clock-slew:
	@mkdir -p $(OWN_CHECKS)/clock_slew
	@log=$(OWN_CHECKS)/clock_slew/clock_slew.log; status=0; \
	SLEW_SIGNOFF=$(OWN_SIGNOFF) FLOW_HOME=$(FLOW_HOME) $(OWN_OPENROAD) scripts/checks/clock_slew.tcl > $$log 2>&1 \
	  || status=1; \
	grep '^clock_slew:' $$log || { echo "clock_slew: no result, see $$log: FAIL"; status=1; }; \
	exit $$status

# The accumulate loop in the partition's final netlist, and its slack at the slow corner
check-accumulate-loop:
	@mkdir -p $(OWN_CHECKS)/accumulate_loop
	@rm -f $(OWN_CHECKS)/accumulate_loop/setup_SS.rpt
	@log=$(OWN_CHECKS)/accumulate_loop/report.log; status=0; \
	LOOP_ODB=$(OWN_SAMPLER)/layout/final.odb LOOP_SPEF=$(OWN_SAMPLER)/parasitics/SS.spef \
	  LOOP_SDC=constraints/dcn_sampler.func.sdc LOOP_REPORT=$(OWN_CHECKS)/accumulate_loop/setup_SS.rpt \
	  FLOW_HOME=$(FLOW_HOME) $(OWN_OPENROAD) scripts/checks/accumulate_loop.tcl > $$log 2>&1 || status=1; \
	grep '^accumulate_loop:' $$log || { echo "accumulate_loop: no timing report, see $$log: FAIL"; status=1; }; \
	python3 scripts/checks/accumulate_loop.py $(OWN_SAMPLER)/layout/final.v \
	  --report $(OWN_CHECKS)/accumulate_loop/setup_SS.rpt || status=1; \
	exit $$status

# Proof for the func-mode false path from the top's lockup latches: their
# outputs and the partition's scan inputs reach only SI pins, and every scan
# enable comes from scan_enable. A copy of the partition with one scan input
# moved onto a D pin must fail it, and does so on every run.
check-scan-only-paths:
	@mkdir -p $(OWN_CHECKS)/scan_only_paths
	@dir=$(OWN_CHECKS)/scan_only_paths; status=0; \
	SCAN_ONLY_DB=$(OWN_SAMPLER)/layout/final.odb $(OWN_OPENROAD) scripts/checks/scan_only_paths.tcl > $$dir/partition.log 2>&1 \
	  || status=1; \
	grep '^scan_only_paths:' $$dir/partition.log || { echo "scan_only_paths: partition: no result: FAIL"; status=1; }; \
	SCAN_ONLY_DB=$(OWN_TOP)/layout/final.odb SCAN_ONLY_PARTITION=dcn_sampler $(OWN_OPENROAD) scripts/checks/scan_only_paths.tcl \
	  > $$dir/top.log 2>&1 || status=1; \
	grep '^scan_only_paths:' $$dir/top.log || { echo "scan_only_paths: top: no result: FAIL"; status=1; }; \
	rm -f $$dir/mutant.odb; \
	MUTANT_IN=$(OWN_SAMPLER)/layout/final.odb MUTANT_OUT=$$dir/mutant.odb $(OWN_OPENROAD) \
	  scripts/checks/scan_only_paths_mutant.tcl > $$dir/mutant.log 2>&1 || status=1; \
	if [ -f $$dir/mutant.odb ]; then \
	  if SCAN_ONLY_DB=$$dir/mutant.odb $(OWN_OPENROAD) scripts/checks/scan_only_paths.tcl > $$dir/mutant_check.log 2>&1; then \
	    echo "scan_only_paths: the bad copy passed: FAIL"; status=1; \
	  elif grep -q 'misses: FAIL' $$dir/mutant_check.log; then \
	    echo "scan_only_paths: the bad copy fails, as it must"; \
	  else \
	    echo "scan_only_paths: the bad copy gave no result: FAIL"; status=1; \
	  fi; \
	else \
	  echo "scan_only_paths: no bad copy written: FAIL"; status=1; \
	fi; \
	exit $$status

# No cell that the kit update bans, and the SLVT share at most 32%, in both
# levels' final netlists (the top counted without the partitions' cells)
check-final-cells:
	@status=0; \
	for netlist in $(OWN_SAMPLER)/layout/final.v $(OWN_TOP)/layout/final.v; do \
	  python3 scripts/checks/banned_cells.py $$netlist || status=1; \
	  python3 scripts/checks/slvt_share.py $$netlist || status=1; \
	done; \
	exit $$status

# rst_n fall swept across one clk cycle on the top with its layout's delays, at
# both corners, with cfg_rst_n held low. A copy whose reset request bypasses
# the carry must fail it with faults reported, on the same netlist and SDF.
RESET_SWEEP_DB ?= build/dcn_top/final/dcn_top.odb
RESET_SWEEP_SPEF ?= build/dcn_top/final/dcn_top.spef
RESET_SWEEP_PARTITION ?= build/dcn_sampler/final/dcn_sampler.v
RESET_SWEEP := FLOW_DONT_USE="$(FLOW_DONT_USE_PLACE)" FLOW_HOME=$(FLOW_HOME) python3 scripts/checks/reset_sweep.py \
  --db $(RESET_SWEEP_DB) --spef $(RESET_SWEEP_SPEF) --partition-netlist $(RESET_SWEEP_PARTITION) --work build/reset_sweep

check-reset-sweep:
	@mkdir -p build/reset_sweep
	@status=0; \
	$(RESET_SWEEP) || status=1; \
	log=build/reset_sweep/bypass.log; \
	if $(RESET_SWEEP) --corner SS --mutate bypass --views-from build/reset_sweep/layout > $$log 2>&1; then \
	  echo "reset_sweep: the copy with the carry bypassed passed: FAIL"; status=1; \
	elif grep -Eq '^reset_sweep: SS: [0-9]+ of [0-9]+ fall points, [1-9][0-9]* faults' $$log; then \
	  grep -E '^reset_sweep: (mutant|SS: )' $$log; \
	  echo "reset_sweep: the copy with the carry bypassed fails, as it must"; \
	else \
	  echo "reset_sweep: the copy with the carry bypassed gave no result, see $$log: FAIL"; status=1; \
	fi; \
	exit $$status
