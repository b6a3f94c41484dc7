# Gate test of wgacc_part_lp and wgacc_lp: every SRAM's clock edges against its accesses and the core reset

GATE_TEST := lp/tests/gates/run.sh
GATES_BAD := $(LP)/gates_bad
GATES_COMMA := ,

.PHONY: gate-test-lp-rtl gate-test-lp gate-test-lp-bad

gate-test-lp-rtl: $(LP_SRC)/applied
	OUT=$(LP)/gates_rtl $(GATE_TEST) $(LP_SRC)

# The netlists are read through the source root's build/ links, so a missing one fails the run
# rather than starting a layout.
gate-test-lp: gate-test-lp-rtl
	OUT=$(LP)/gates_netlist $(GATE_TEST) --netlist $(LP_SRC)

# One line of a copy of the revision's RTL is changed, and the gate test must fail on it with the
# error named, in every run: (case, sed script, file, error).
define gate_bad_case
	rm -rf $(GATES_BAD)/$(1)
	mkdir -p $(GATES_BAD)/$(1)
	cp -r $(LP_SRC)/rtl $(GATES_BAD)/$(1)/rtl
	sed -i $(2) $(GATES_BAD)/$(1)/rtl/$(3)
	diff $(LP_SRC)/rtl $(GATES_BAD)/$(1)/rtl > $(GATES_BAD)/$(1)/change.diff || test $$? = 1
	cat $(GATES_BAD)/$(1)/change.diff
	test "$$(grep -c '^>' $(GATES_BAD)/$(1)/change.diff)" = 1
	if RTL=$(GATES_BAD)/$(1)/rtl OUT=$(GATES_BAD)/$(1)/run $(GATE_TEST) $(LP_SRC) > $(GATES_BAD)/$(1)/run.log 2>&1; then \
	  echo "$(1): the gate test passed"; exit 1; fi
	tail -n 6 $(GATES_BAD)/$(1)/run.log
	test "$$(grep -l $(4) $(GATES_BAD)/$(1)/run/*-*.log | wc -l)" = 4 || \
	  { echo "$(1): not every run failed with $(4)"; exit 1; }
	@echo "$(1): the gate test failed as expected"
endef

gate-test-lp-bad: $(LP_SRC)/applied
	$(call gate_bad_case,stuck,"/u_low_gate/$(GATES_COMMA)/gated_clk/ s/(clock_enable)/(1'b1)/",wgacc_activation_store.sv,'ERROR store low: clock edge [0-9]* with no access')
	$(call gate_bad_case,no_read,"s/clock_enable = macro_read_enable\[macro\] || /clock_enable = /",wgacc_part.sv,'ERROR u_part[0-3] macro [0-3]: access (read 1$(GATES_COMMA) write 0) at edge [0-9]* with no clock edge')
