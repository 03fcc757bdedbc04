# Tools, their common options, and the synthesis and equivalence rules

SYNTH_TOOL := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIV_TOOL := eqcheck

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ROUTER_OPTS := -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth synth-depths equiv

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/func.sdc
LEAK_PRICE ?= 0.04

# $(call synthesize,FOLDER,FIFO_DEPTH[,RTL files other than the design's])
synthesize = mkdir -p $(1) && rm -rf $(1)/stages && \
	TOP=$(TOP) FIFO_DEPTH=$(2) SYNTH_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(or $(3),$(RTL_FILES))" \
	SYNTH_SDC=$(SYNTH_SDC) THREADS=$(THREADS) LEAK_PRICE=$(LEAK_PRICE) \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; false)

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@printf 'FIFO_DEPTH=%s\nLEAK_PRICE=%s\n' $(FIFO_DEPTH) $(LEAK_PRICE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/inputs.stamp: $(SYNTH_DIR)/settings.txt FORCE
	@$(STAMP) $@ $< tools/synth.tcl $(wildcard constraints/*.sdc) $(RTL_FILES)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.stamp
	$(call synthesize,$(SYNTH_DIR),$(FIFO_DEPTH))
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log; cat $(SYNTH_DIR)/threshold.txt

# cell counts at each FIFO depth, to choose the depth
DEPTHS := 32 64 128
DEPTH_DIR ?= $(BUILD)/synth_depth

synth-depths:
	$(foreach depth,$(DEPTHS),$(call synthesize,$(DEPTH_DIR)/$(depth),$(depth)) && ) true
	@for depth in $(DEPTHS); do echo "FIFO_DEPTH $$depth: $$(head -1 $(DEPTH_DIR)/$$depth/threshold.txt)"; done

# equivalence of the placed netlist with the RTL
EQUIV_NETLIST ?= $(BUILD)/layout/4_global_place.v
EQUIV_WALL_S ?= 3600

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	python3 tools/equiv.py --top $(TOP) --depth $(FIFO_DEPTH) --platform $(PLATFORM_DIR) \
	  --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages --folder $(BUILD)/equiv \
	  --threads $(THREADS) --wall $(EQUIV_WALL_S) $(RTL_FILES)

# simulator runs of the scan and reset checks: {top} is the testbench, {args} its argument file
SIMULATOR_RUN := $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify --top {top} -f {args}

# equivalence of the surviving mutants with the RTL, outside CI (an hour or more)
.PHONY: mutant-equiv
mutant-equiv:
	python3 tools/mutant_equiv.py $(BUILD)/mutant_equiv --threads $(THREADS)
