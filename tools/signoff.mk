# Toulonet-AFS scan flush and four-state checks

POPPY ?= poppy
SIM_THREADS ?= 4
SCAN_DIR := build/scan
XCHECK_DIR := build/xcheck
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Netlists under test: the placed one by default, the routed one at sign-off
SCAN_NETLIST ?= $(FLOW_DIR)/04_place.v
XCHECK_NETLIST ?= $(FLOW_DIR)/04_place.v
ROUTED_NETLIST ?= $(FLOW_DIR)/08_final.v
SCAN_SPREAD ?= 1
SCAN_LENGTHS ?=
SCAN_LOG = $(SCAN_DIR)/$(notdir $(basename $(SCAN_NETLIST))).log
XCHECK_LOG = $(XCHECK_DIR)/$(notdir $(basename $(XCHECK_NETLIST))).log
SCAN_BROKEN = $(SCAN_DIR)/$(notdir $(basename $(SCAN_NETLIST))).broken

# The finishing stage writes the routed netlist beside its database
$(FLOW_DIR)/08_final.v: $(FLOW_DIR)/08_final.odb

# Kit cell models without timing, and the SRAM's own model. Each flop gets 1 ns of clock to output
# (UNIT_DELAY), so that a flop behind a deeper branch of the zero-delay clock tree never takes its
# neighbour's new value.
GATE_SIM := $(POPPY) sim -DFUNCTIONAL '-DUNIT_DELAY=\#1' -nospecify --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v -v $(SRAM_MODEL)
RTL_ORDERED = rtl/afs_pkg.sv $(filter-out rtl/afs_pkg.sv,$(RTL_SOURCES))
XCHECK_BENCH := tb/afs_tb_pkg.sv tb/afs_tb_sdi.sv tb/xcheck_tb.sv
SCAN_FLOPS = $$(grep -cE '^ *sky130_fd_sc_hd__sdf' $(1))

# Run a simulation into a log and show the bench's own lines as they come. Only exit 0 with the
# bench's PASS line passes.
define simulated
	@mkdir -p $(dir $(2))
	@echo "$(POPPY) sim ... > $(2)"
	@$(1) 2>&1 | tee $(2) | grep --line-buffered -E '^$(3):'; status=$${PIPESTATUS[0]}; \
	  grep -qE '^$(3): PASS' $(2) && [ $$status -eq 0 ] || { echo "FAIL: $(2), exit $$status"; exit 1; }
endef

# Run a simulation that must fail, into a log
define failing
	@mkdir -p $(dir $(2))
	@echo "$(POPPY) sim ... > $(2), which must fail"
	@$(1) 2>&1 | tee $(2) | grep --line-buffered -E '^$(3):'; \
	  [ $${PIPESTATUS[0]} -ne 0 ] || { echo "FAIL: $(2) passed"; exit 1; }
endef

.PHONY: scan-flush scan-flush-broken xcheck xcheck-netlist xcheck-mutant

# Chain lengths traced through a netlist
%.lengths: %.v scripts/scan_lengths.py scripts/break_scan_chains.py
	$(PYTHON) scripts/scan_lengths.py $< $@

# Scan shift through every chain of a netlist, each chain held to the length that SCAN_LENGTHS
# traced where it is given, as for the ECO revision
scan-flush: $(SCAN_NETLIST) tb/scan_flush_tb.sv $(SCAN_LENGTHS)
	$(call simulated,$(GATE_SIM) $(SCAN_NETLIST) tb/scan_flush_tb.sv --top scan_flush_tb --seed 1 \
	  +flops=$(call SCAN_FLOPS,$(SCAN_NETLIST)) +spread=$(SCAN_SPREAD) \
	  $(if $(SCAN_LENGTHS),+lengths=$$(cat $(SCAN_LENGTHS))),$(SCAN_LOG),scan flush)
	@echo "scan-flush: PASS on $(SCAN_NETLIST)"

# The same on a copy with two chains broken, which must fail on exactly those chains
$(SCAN_BROKEN).v: $(SCAN_NETLIST) scripts/break_scan_chains.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/break_scan_chains.py $< $@ --expect $(SCAN_BROKEN).expect

scan-flush-broken: $(SCAN_BROKEN).v tb/scan_flush_tb.sv
	$(call failing,$(GATE_SIM) $< tb/scan_flush_tb.sv --top scan_flush_tb --seed 1 \
	  +flops=$(call SCAN_FLOPS,$<) +spread=$(SCAN_SPREAD),$(SCAN_BROKEN).log,scan flush)
	@expected="$$(cat $(SCAN_BROKEN).expect)"; \
	  failed="$$(sed -nE 's/^scan flush: chain ([0-9]+) FAIL$$/\1/p' $(SCAN_BROKEN).log | xargs)"; \
	  passed="$$(grep -cE '^scan flush: chain [0-9]+ PASS$$' $(SCAN_BROKEN).log)"; \
	  [ "$$failed" = "$$expected" ] && [ $$passed -eq 6 ] || \
	    { echo "FAIL: chains $$failed failed and $$passed passed, where $$expected were broken"; exit 1; }; \
	  echo "scan-flush-broken: PASS, the flush failed on the broken chains $$expected alone"

# Control outputs known after reset, on the RTL
xcheck: $(RTL_SOURCES) $(XCHECK_BENCH)
	$(call simulated,$(GATE_SIM) $(RTL_ORDERED) $(XCHECK_BENCH) --top xcheck_tb --seed 1,$(XCHECK_DIR)/rtl.log,xcheck)
	@echo "xcheck: PASS on the RTL"

# The same on the ECO's patched RTL
ECO_RTL_ORDERED = $(ECO_SRC)/rtl/afs_pkg.sv $(filter-out %/afs_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))
.PHONY: xcheck-eco
xcheck-eco: $(ECO_SRC)/patch.inputs
	$(call simulated,$(GATE_SIM) $(ECO_RTL_ORDERED) $(addprefix $(ECO_SRC)/,$(XCHECK_BENCH)) --top xcheck_tb --seed 1,$(XCHECK_DIR)/eco_rtl.log,xcheck)
	@echo "xcheck: PASS on the ECO's RTL"

# The same on a netlist
xcheck-netlist: $(XCHECK_NETLIST) $(XCHECK_BENCH)
	$(call simulated,$(GATE_SIM) $(XCHECK_NETLIST) $(XCHECK_BENCH) --top xcheck_tb --seed 1,$(XCHECK_LOG),xcheck)
	@echo "xcheck: PASS on $(XCHECK_NETLIST)"

# The same on an RTL copy whose output count in the crossfader has lost its reset, which must
# fail on emb_valid
MUTANT_DIR := $(XCHECK_DIR)/mutant
xcheck-mutant: $(RTL_SOURCES) $(XCHECK_BENCH)
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	@cp $(RTL_SOURCES) $(MUTANT_DIR)/
	@sed -i "/^      output_count <= 3'd0;$$/d" $(MUTANT_DIR)/xfade.sv
	@[ $$(diff rtl/xfade.sv $(MUTANT_DIR)/xfade.sv | grep -c '^<') -eq 1 ] || \
	  { echo "FAIL: the reset of output_count was not found in rtl/xfade.sv"; exit 1; }
	@echo "xcheck-mutant: $(MUTANT_DIR)/xfade.sv has no reset for output_count"
	$(call failing,$(GATE_SIM) $(patsubst rtl/%,$(MUTANT_DIR)/%,$(RTL_ORDERED)) $(XCHECK_BENCH) \
	  --top xcheck_tb --seed 1,$(XCHECK_DIR)/mutant.log,xcheck)
	@grep -qE '^xcheck: emb_valid is x ' $(XCHECK_DIR)/mutant.log || \
	  { echo "FAIL: $(XCHECK_DIR)/mutant.log does not show emb_valid unknown"; exit 1; }
	@echo "xcheck-mutant: PASS, the check failed on emb_valid"
