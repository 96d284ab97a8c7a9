# Bench runs of the early-drop ECO outside sign-off, included by the Makefile after eco/early_drop.mk

# Both benches on the patched copy
# tb/run_bench.sh of the copy builds both benches on the patched RTL and runs every run of release
# 1.1's lists on the copy's cases, the second reset run of the partition included, which the ECO's
# sign-off bench leaves out to stay within twelve runs. The long_chain run takes about a million
# cycles and 6 s, too long for the runs that gate simulation and mutants repeat, so it runs here on
# the partition bench that the script built, without input gaps so that word 2 is compared.
# early_drop runs here too, as sign-off runs it.
EARLY_DROP_BENCH := $(abspath $(EARLY_DROP)/bench)
early_drop_partition_sim = $(EARLY_DROP_BENCH)/partition/sim
early_drop_gap_free = long_chain:14 early_drop:13

.PHONY: early-drop-bench early-drop-release-1-1
early-drop-bench: $(EARLY_DROP_TREE)/patched
	cd $(EARLY_DROP_TREE) && BENCH_BUILD=$(EARLY_DROP_BENCH) tb/run_bench.sh
	cd $(EARLY_DROP_TREE) && for run in $(early_drop_gap_free); do \
	  name=$${run%%:*}; log=$(EARLY_DROP_BENCH)/logs/partition.$$name.log; start=$$(date +%s); \
	  timeout 120 $(early_drop_partition_sim) +test=$$name +seed=$${run##*:} +gaps=0 +period_ns=0.87 > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  partition $$name gap-free, $$(( $$(date +%s) - start )) s, word 2 of every region equal to the model's"; \
	  else \
	    echo "FAIL  partition $$name gap-free: $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; exit 1; \
	  fi; \
	done
	grep -q "^result tag 1: .*, 1048575 build cycles" $(EARLY_DROP_BENCH)/logs/partition.long_chain.log || \
	  { echo "FAIL  long_chain's word 2 is not 1048575 (2^20 - 1)"; exit 1; }

# Release 1.1's RTL on the new cases, which must fail on word 2 (the ECO's reason)
early-drop-release-1-1: $(EARLY_DROP_TREE)/patched
	ECO_TREE=$(EARLY_DROP_TREE) ECO_BUILD=$(EARLY_DROP)/release_1_1 eco/release_1_1_cases.sh
