# wgacc_lp_ram256: benches, gate test and port comparison from the derivative's source root

RAM256_GATE_BENCH := $(RAM256)/gate_bench
RAM256_BAD := $(abspath $(RAM256))/bad
RAM256_COMMA := ,
RAM256_UNBIND := '/^bind $(RAM256_STORE)/,/^);/d'

.PHONY: probe-ram256-bad gate-test-ram256-rtl gate-test-ram256 gate-test-ram256-bad ports-ram256 \
  ports-ram256-bad crossing-ram256-rtl crossing-ram256

# The gate test is the low-power revision's, patched for the one store macro. Its run script
# takes the bench beside it, so both are copied.
$(RAM256_GATE_BENCH)/wgacc_gate_tb.sv: lp/tests/gates/wgacc_gate_tb.sv lp/tests/gates/run.sh ram256/tests/gates/bench.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp lp/tests/gates/wgacc_gate_tb.sv lp/tests/gates/run.sh $(@D)/
	patch -s --no-backup-if-mismatch $@ ram256/tests/gates/bench.patch

# Sign-off reads the gate bench as an extra bench, so it comes with the sources and before the
# sign-off of every level.
ram256-sources: $(RAM256_GATE_BENCH)/wgacc_gate_tb.sv
signoff: $(RAM256_GATE_BENCH)/wgacc_gate_tb.sv

# A copy of one file is changed and a bench must fail on it with the error named, in every run:
# (case, file in the source root, sed script, run command, error, logs of the runs, runs).
define ram256_bad_case
	rm -rf $(RAM256_BAD)/$(1)
	mkdir -p $(RAM256_BAD)/$(1)
	cp -r $(RAM256_SRC)/rtl $(RAM256_SRC)/tb $(RAM256_BAD)/$(1)/
	$(if $(filter gates_%,$(1)),cp $(RAM256_GATE_BENCH)/run.sh $(RAM256_GATE_BENCH)/wgacc_gate_tb.sv $(RAM256_BAD)/$(1)/)
	ln -s $(abspath $(RAM256_SRC))/sim $(abspath $(RAM256_SRC))/tools $(RAM256_BAD)/$(1)/
	sed -i $(3) $(RAM256_BAD)/$(1)/$(2)
	diff $(if $(filter wgacc_gate_tb.sv,$(2)),$(RAM256_GATE_BENCH),$(RAM256_SRC))/$(2) $(RAM256_BAD)/$(1)/$(2) \
	  > $(RAM256_BAD)/$(1)/change.diff || test $$? = 1
	cat $(RAM256_BAD)/$(1)/change.diff
	test -s $(RAM256_BAD)/$(1)/change.diff
	if $(4) > $(RAM256_BAD)/$(1)/run.log 2>&1; then echo "$(1): the bench passed"; exit 1; fi
	tail -n 8 $(RAM256_BAD)/$(1)/run.log
	test "$$(grep -l $(5) $(addprefix $(RAM256_BAD)/$(1)/,$(6)) | wc -l)" = $(7) || \
	  { echo "$(1): not every run failed with $(strip $(5))"; exit 1; }
	@echo "$(1): the bench failed as expected"
endef

# probe bench with its store probe unbound, from a copy of the source root's benches
probe-ram256-bad: $(RAM256_SRC)/applied
	$(call ram256_bad_case,probe_unbound,tb/probe/wgacc_probe_tb.sv,$(RAM256_UNBIND),\
	  OUT=$(RAM256_BAD)/probe_unbound/run $(RAM256_BAD)/probe_unbound/tb/probe/run.sh,\
	  'ERROR 0 store macro probes$(RAM256_COMMA) expected $(RAM256_STORES)',run/*-*.log,4)

# gate test
gate-test-ram256-rtl: $(RAM256_SRC)/applied $(RAM256_GATE_BENCH)/wgacc_gate_tb.sv
	OUT=$(RAM256)/gates_rtl $(RAM256_GATE_BENCH)/run.sh $(RAM256_SRC)

# The netlists are read through the source root's build/ links, so a missing one fails the run
# rather than starting a layout.
gate-test-ram256: gate-test-ram256-rtl
	OUT=$(RAM256)/gates_netlist $(RAM256_GATE_BENCH)/run.sh --netlist $(RAM256_SRC)

gate-test-ram256-bad: $(RAM256_SRC)/applied $(RAM256_GATE_BENCH)/wgacc_gate_tb.sv
	$(call ram256_bad_case,gates_unbound,wgacc_gate_tb.sv,$(RAM256_UNBIND),\
	  RTL=$(RAM256_BAD)/gates_unbound/rtl OUT=$(RAM256_BAD)/gates_unbound/run \
	  $(RAM256_BAD)/gates_unbound/run.sh $(RAM256_SRC),'ERROR 0 store macros bound$(RAM256_COMMA) expected $(RAM256_STORES)',run/*-*.log,4)
	$(call ram256_bad_case,gates_stuck,rtl/wgacc_activation_store.sv,"/ u_gate /$(RAM256_COMMA)/gated_clk/ s/(clock_enable)/(1'b1)/",\
	  RTL=$(RAM256_BAD)/gates_stuck/rtl OUT=$(RAM256_BAD)/gates_stuck/run \
	  $(RAM256_BAD)/gates_stuck/run.sh $(RAM256_SRC),'ERROR store: clock edge [0-9]* with no access',run/*-*.log,4)

# Port comparison with the low-power revision on the block bench's workload
ports-ram256: $(LP_SRC)/applied $(RAM256_SRC)/applied
	OUT=$(RAM256)/ports ram256/tests/ports/run.sh $(LP_SRC) $(RAM256_SRC)

# Two line bits are swapped at the store's write data, and the comparison must find it.
ports-ram256-bad: $(LP_SRC)/applied $(RAM256_SRC)/applied
	$(call ram256_bad_case,ports_swapped,rtl/wgacc_ram_256x256.sv,\
	  's/\.wd_in  (write_data)/.wd_in  ({write_data[255:2]$(RAM256_COMMA) write_data[0]$(RAM256_COMMA) write_data[1]})/',\
	  RTL=$(RAM256_BAD)/ports_swapped/rtl OUT=$(RAM256_BAD)/ports_swapped/run \
	  ram256/tests/ports/run.sh $(LP_SRC) $(RAM256_SRC),'^first difference at event',run.log,1)

# The crossing bench on the derivative's RTL and final netlist, as the low-power revision's.
crossing-ram256-rtl: $(RAM256_SRC)/applied
	TESTS="crossing link_pulse link_line" OUT=$(RAM256)/crossing eco/tests/crossing/run.sh $(RAM256_SRC)/rtl

crossing-ram256: crossing-ram256-rtl
	TESTS="link_pulse link_line" NETLIST=$(RAM256)/final.v PART_NETLIST=$(BUILD)/wgacc_part_lp/final.v \
	  OUT=$(RAM256)/crossing_netlist eco/tests/crossing/run.sh $(RAM256_SRC)/rtl
