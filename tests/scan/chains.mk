# scan chain descriptions of the final netlists, for the tester
CHAINS_DIR = build/chains
CHAINS_TOP_DIR = $(or $(TOP_DIR),build/grysbok_cal)
CHAINS_PART_DIR = $(or $(PART_DIR),build/cal_partition)
CHAINS_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHAINS_RUN = python3 scripts/chain_description.py --liberty $(CHAINS_LIBERTY)
CHAINS_CASE = tests/cases/scan/chain_case
CHAINS_COMMA = ,
CHAINS_CASE_RUN = $(CHAINS_RUN) --top chain_case_top --partition chain_case_partition \
                  --partition-netlist $(CHAINS_CASE)_partition.v

.PHONY: chains chains-bad

# The netlists are written with the databases at the end of the flow, so a database newer than its netlist
# means the netlist is stale. The databases are not prerequisites, so that this target never starts a stage.
chains:
	@for level in $(CHAINS_TOP_DIR) $(CHAINS_PART_DIR); do \
	  test -f $$level/6_final.v || { echo "chains: FAIL, $$level/6_final.v missing"; exit 1; }; \
	  test ! $$level/6_final.odb -nt $$level/6_final.v || { echo "chains: FAIL, $$level/6_final.v is older than 6_final.odb"; exit 1; }; \
	done
	@mkdir -p $(CHAINS_DIR)
	set -o pipefail; $(CHAINS_RUN) --top-netlist $(CHAINS_TOP_DIR)/6_final.v --partition-netlist $(CHAINS_PART_DIR)/6_final.v \
	  --top-placed $(CHAINS_TOP_DIR)/scan_chains.tsv --partition-placed $(CHAINS_PART_DIR)/scan_chains.tsv \
	  --out $(CHAINS_DIR) 2>&1 | tee $(CHAINS_DIR)/chains.log

# A bad variant of the case must end in exit 1 with its own message: $(1) name, $(2) arguments, $(3) message.
define chains_bad_case
	@status=0; $(CHAINS_CASE_RUN) $(2) --out $(CHAINS_DIR)/case/$(1) > $(CHAINS_DIR)/case/$(1).log 2>&1 || status=$$?; \
	cat $(CHAINS_DIR)/case/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q "$(3)" $(CHAINS_DIR)/case/$(1).log; then \
	  echo "chains: the $(1) case was not caught (exit $$status)"; exit 1; fi
endef

# the small case must pass, and each bad variant must fail
chains-bad:
	@mkdir -p $(CHAINS_DIR)/case
	$(CHAINS_CASE_RUN) --top-netlist $(CHAINS_CASE)_top.v --top-placed $(CHAINS_CASE)_top_placed.tsv \
	  --partition-placed $(CHAINS_CASE)_partition_placed.tsv --out $(CHAINS_DIR)/case/good
	$(call chains_bad_case,broken,--top-netlist $(CHAINS_CASE)_broken_top.v,FAIL.*stage_a.0.* reaches no scan input)
	$(call chains_bad_case,reversed,--top-netlist $(CHAINS_CASE)_reversed_top.v,chain 2 .*p1 feeds top$(CHAINS_COMMA) which pulses later)
	$(call chains_bad_case,swapped,--top-netlist $(CHAINS_CASE)_top.v --top-placed $(CHAINS_CASE)_top_placed_swapped.tsv \
	  --partition-placed $(CHAINS_CASE)_partition_placed.tsv,chain 2 differs at position 0)
	@echo "chains: every bad input fails as it must"
