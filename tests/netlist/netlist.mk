# netlist simulations in Icarus: NETLIST=synth, final or rtl picks both views;
# TOP_NETLIST or PART_NETLIST may name another file, or rtl for that level alone
NETLIST ?= synth
NETLIST_TOP_DIR = $(or $(TOP_DIR),build/grysbok_cal)
NETLIST_PART_DIR = $(or $(PART_DIR),build/cal_partition)

ifeq ($(NETLIST),final)
TOP_NETLIST ?= $(NETLIST_TOP_DIR)/6_final.v
PART_NETLIST ?= $(NETLIST_PART_DIR)/6_final.v
else ifeq ($(NETLIST),synth)
TOP_NETLIST ?= $(NETLIST_TOP_DIR)/1_synth.v
PART_NETLIST ?= $(NETLIST_PART_DIR)/1_synth.v
else ifeq ($(NETLIST),rtl)
TOP_NETLIST ?= rtl
PART_NETLIST ?= rtl
endif

# a run with either level overridden gets its own build folder
NETLIST_RUN = $(NETLIST)$(if $(filter command line,$(origin TOP_NETLIST) $(origin PART_NETLIST)),-$(notdir $(basename $(TOP_NETLIST)))-$(notdir $(basename $(PART_NETLIST))))

.PHONY: netlist-xcheck netlist-bist netlist-bist-bad
netlist-xcheck:
	@test -n "$(TOP_NETLIST)" || { echo "NETLIST must be synth, final or rtl"; exit 1; }
	bash tests/netlist/run.sh xcheck $(NETLIST_RUN) $(TOP_NETLIST) $(PART_NETLIST)

netlist-bist:
	@test -n "$(TOP_NETLIST)" || { echo "NETLIST must be synth, final or rtl"; exit 1; }
	bash tests/netlist/run.sh bist $(NETLIST_RUN) $(TOP_NETLIST) $(PART_NETLIST)

netlist-bist-bad:
	@test -n "$(TOP_NETLIST)" || { echo "NETLIST must be synth, final or rtl"; exit 1; }
	bash tests/netlist/run.sh bist-bad $(NETLIST_RUN) $(TOP_NETLIST) $(PART_NETLIST)
