# Top bench on the routed netlists, included by the Makefile

# flow/gate_probe.py writes the file list: the kit's cell models and the SRAM models as in the scan shift
# run, the hand-off netlists of the top and the partition, the top bench and the port probe, which binds
# into the partition's netlist module. The dispatcher checks are left out, since lre_dispatch is flattened
# into the top's netlist.
GATE_PROBE := $(BUILD)/gate_probe
GATE_PROBE_BENCH := tb/lre_top_tb.sv tb/lre_port_probe.sv
gate_probe_words = --netlist $(1) --partition $(call scan_netlist,lre_partition) \
	$(addprefix --cells ,$(SCAN_SHIFT_CELLS)) $(addprefix --model ,$(call scan_models,lre_top)) \
	$(addprefix --bench ,$(2)) --out $(3)

# Runs as test:seed, with the seeds of design.json
GATE_PROBE_RUNS := reference:4 bucket_pair:3 resets:9

# The bench skips its port checks when it finds no probe, so a pass also needs all four probes.
gate_probe_passed = tail -n 1 $(1) | grep -qx "BENCH PASS" && grep -qx "partition port probes: 4" $(1) \
	&& ! grep -q "BENCH FAIL" $(1)

# Run of a file list: FOLDER, TEST, SEED
# The bench's own watchdog waits a million cycles, which would take the netlist about 20 minutes, so a
# run is stopped after ten.
gate_probe_run = timeout 600 $(call NETLIST_SIMULATE,$(1)/files.f,lre_top_tb) +test=$(2) +seed=$(3) +period_ns=0.87 \
	> $(1)/$(2).log 2>&1

.PHONY: gate-probe gate-probe-fault
gate-probe: $(call scan_netlist,lre_top) $(call scan_netlist,lre_partition)
	$(PYTHON) flow/gate_probe.py $(call gate_probe_words,$<,$(GATE_PROBE_BENCH),$(GATE_PROBE))
	for run in $(GATE_PROBE_RUNS); do \
	  test=$${run%%:*}; \
	  start=$$(date +%s); \
	  status=0; \
	  $(call gate_probe_run,$(GATE_PROBE),$$test,$${run##*:}) || status=$$?; \
	  if [ $$status -eq 0 ] && $(call gate_probe_passed,$(GATE_PROBE)/$$test.log); then \
	    echo "PASS  $$test  $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "FAIL  $$test  exit $$status: $$(grep -m 1 -i -E 'BENCH FAIL|error' $(GATE_PROBE)/$$test.log)"; \
	    exit 1; \
	  fi; \
	done

# Seeded faults
# tests/cases/gate_probe/fault.py inverts bit 9 of u_part2's base_data in a copy of the top's netlist, which
# the probe must catch at the first beat that partition 2 takes. A run without the probe file must not pass
# either, although the bench ends it with BENCH PASS.
GATE_FAULT := $(GATE_PROBE)/fault
GATE_UNBOUND := $(GATE_PROBE)/unbound

gate-probe-fault: $(call scan_netlist,lre_top) $(call scan_netlist,lre_partition)
	$(PYTHON) tests/cases/gate_probe/fault.py --netlist $< --out $(GATE_FAULT)/lre_top.v
	$(PYTHON) flow/gate_probe.py $(call gate_probe_words,$(GATE_FAULT)/lre_top.v,$(GATE_PROBE_BENCH),$(GATE_FAULT))
	! $(call gate_probe_run,$(GATE_FAULT),reference,4)
	grep -q "^BENCH FAIL: partition 2 takes .* as beat 0 of region tag" $(GATE_FAULT)/reference.log
	! { $(call gate_probe_passed,$(GATE_FAULT)/reference.log); }
	$(PYTHON) flow/gate_probe.py $(call gate_probe_words,$<,tb/lre_top_tb.sv,$(GATE_UNBOUND))
	$(call gate_probe_run,$(GATE_UNBOUND),bucket_pair,3)
	grep -qx "partition port probes: 0" $(GATE_UNBOUND)/bucket_pair.log
	! { $(call gate_probe_passed,$(GATE_UNBOUND)/bucket_pair.log); }
	@echo "gate probe faults: the inverted base_data bit and the unbound probe each failed the check"
