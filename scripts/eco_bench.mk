# Included anywhere in the Makefile, this file must not take the default goal, so the goal in
# force before it is put back at its end.
ECO_BENCH_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# The tests that release 1.1 adds to the testbench or whose expectations it changes. Each must fail
# on the RTL of release 1.0, run alone with the testbench of release 1.1.
ECO_BENCH_TESTS = fault_states fault_pulses fault_hold reset_ports supply_fault reset_aon_power
ECO_BENCH_WORK = $(ECO_OUT)/bench_on_1.0

.PHONY: eco-bench-on-1.0

eco-bench-on-1.0: eco-src
	@mkdir -p $(ECO_BENCH_WORK)
	@sed 's#$(ECO_SRC)/rtl#rtl#' $(ECO_SRC)/tb/bench.f > $(ECO_BENCH_WORK)/bench.f
	@! grep -q '$(ECO_SRC)/rtl' $(ECO_BENCH_WORK)/bench.f
	@status=0; \
	for test in $(ECO_BENCH_TESTS); do \
	  log=$(ECO_BENCH_WORK)/$$test.log; \
	  if $(SIM_BENCH_COMMAND) -f $(ECO_BENCH_WORK)/bench.f +test=$$test > $$log 2>&1; then \
	    echo "$$test: passed on release 1.0, see $$log"; status=1; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    echo "$$test: failed on release 1.0 as it must"; grep -m 1 '^BENCH FAIL' $$log; \
	  else \
	    echo "$$test: failed on release 1.0 without a BENCH FAIL line, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(ECO_BENCH_DEFAULT_GOAL)
