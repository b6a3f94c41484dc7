# Structure of the link outputs and the command slot at every top, from each level's RTL: the
# cones of ingress_ready and egress_valid start only at clk flops without an asynchronous reset,
# and hresetn reaches the command slot's request but none of its operands.
RESET_STRUCTURE := $(BUILD)/reset_structure
RESET_STRUCTURE_LEVELS := wgacc wgacc_eco1 wgacc_1g wgacc_1g_spare wgacc_1g_eco2 wgacc_2x2 wgacc_lp wgacc_lp_ram256
RESET_STRUCTURE_SOURCES := $(ECO1_SRC)/applied $(GRADE_SRC)/applied $(SPARE_SRC)/applied $(ECO2_SRC)/applied \
  $(DERIVATIVE_SRC)/applied $(LP_SRC)/applied $(RAM256_SRC)/applied

.PHONY: reset-structure
reset-structure: $(RESET_STRUCTURE_SOURCES)
	@mkdir -p $(RESET_STRUCTURE)
	status=0; \
	for level in $(RESET_STRUCTURE_LEVELS); do \
	  python3 scripts/reset_structure.py $$level --output $(RESET_STRUCTURE)/$$level.txt > /dev/null || status=1; \
	  echo "$$level: $$(tail -n 1 $(RESET_STRUCTURE)/$$level.txt)"; \
	done; \
	exit $$status
OWN_CHECKS += reset-structure

# The link tests on the released top's RTL, which has no drain monitor, and on its final netlists
.PHONY: crossing-top crossing-before
crossing-top:
	TESTS="link_pulse link_line" OUT=$(BUILD)/crossing_top eco/tests/crossing/run.sh $(CURDIR)/rtl
	TESTS="link_pulse link_line" NETLIST=$(BUILD)/wgacc/final.v PART_NETLIST=$(BUILD)/wgacc_part/final.v \
	  OUT=$(BUILD)/crossing_top_netlist eco/tests/crossing/run.sh $(CURDIR)/rtl

# The link tests on the RTL of commit 022460a, before the links closed on the core reset, where
# they must find the faults that they were written for
crossing-before:
	OUT=$(BUILD)/crossing_before eco/tests/crossing/old_rtl.sh
OWN_CHECKS += crossing-before
