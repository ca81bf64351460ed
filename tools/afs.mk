# Toulonet-AFS tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3
EQUIV_THREADS ?= 8
EQUIV_BUDGET ?= 600

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
EQUIV_DIR := build/equiv
SYNTH_NETLIST := $(SYNTH_DIR)/afs.v
RTL_SOURCES := $(wildcard rtl/*.sv)
LIBERTY_DIR := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(LIBERTY_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(LIBERTY_DIR)/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LEF := $(LIBERTY_DIR)/sky130_sram_macros/lef/$(SRAM_NAME).lef
KIT_DIR := build/kit
SRAM_VIEWS := $(KIT_DIR)/$(SRAM_NAME).lef $(KIT_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
FLOW_SETUP := flow/setup.tcl constraints/func.sdc $(SRAM_VIEWS) tools/laypnr_settings.tcl

# Settings of laypnr's own, which each layout stage sources after its constraints, and its repair
# of routed timing, which the routing stage runs
export FLOW_HOOK := tools/laypnr_settings.tcl
export FLOW_ROUTED_REPAIR := tools/laypnr_routed_repair.tcl
HANDOFF_DIR := build/handoff
CORNERS := ss tt ff

# A stage whose recipe fails leaves no result behind
.DELETE_ON_ERROR:

# Run a step, keep its log, and show the end of the log if it fails
define logged
	@mkdir -p $(dir $(2))
	@echo "$(1) > $(2)"
	@$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Run a check, keep its log, show what it found, and pass on its exit status
define checked
	@mkdir -p $(dir $(2))
	@echo "$(1) > $(2)"
	@$(1) > $(2) 2>&1; status=$$?; \
	  grep -vE '^(read |generated-by|\[INFO| )|STA-1140' $(2) | tail -40; \
	  [ $$status -eq 0 ] || { echo "FAIL: $(2)"; exit $$status; }
endef

# Content stamps. A stage depends on a stamp that holds the sha256 of its inputs and of the tool's
# version, and the stamp is rewritten only when that changes. A fresh checkout gives every file a
# new date while build/ keeps its results, so dates alone would redo every stage.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) && $(1) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth floorplan pdn place cts grt route finish gds layout clock-report clock-report-final floorplan-check early
.PHONY: layout-image routed-image handoff flow-checks placed-netlist equiv FORCE

# Synthesis: gatesyn, then the cell count
synth: $(SYNTH_NETLIST)
$(SYNTH_DIR)/synth.inputs: $(RTL_SOURCES) constraints/func.sdc tools/synth.tcl FORCE
	$(call stamp,$(GATESYN))
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	$(call logged,$(GATESYN) tools/synth.tcl $(SYNTH_DIR),$(SYNTH_DIR)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

# Run-time copies of the SRAM views, with antenna gate areas and without the pin limit that
# no cell meets
$(SRAM_VIEWS) &: scripts/sram_views.tcl $(SRAM_LEF) $(SRAM_LIB)
	tclsh scripts/sram_views.tcl $(SRAM_LEF) $(SRAM_LIB) $(KIT_DIR)

# Layout stages: laypnr, each from the database of the stage before
floorplan: $(FLOW_DIR)/01_floorplan.odb
$(FLOW_DIR)/01_floorplan.inputs: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.txt flow/sram_pins.tcl flow/scan.tcl $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
$(FLOW_DIR)/01_floorplan.odb: $(FLOW_DIR)/01_floorplan.inputs
	$(call logged,$(LAYPNR) -exit flow/floorplan.tcl,$(FLOW_DIR)/01_floorplan.log)

pdn: $(FLOW_DIR)/02_pdn.odb
$(FLOW_DIR)/02_pdn.inputs: $(FLOW_DIR)/01_floorplan.odb flow/pdn.tcl $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
$(FLOW_DIR)/02_pdn.odb: $(FLOW_DIR)/02_pdn.inputs
	$(call logged,$(LAYPNR) -exit flow/pdn.tcl,$(FLOW_DIR)/02_pdn.log)

place: $(FLOW_DIR)/04_place.odb
$(FLOW_DIR)/04_place.inputs: $(FLOW_DIR)/02_pdn.odb flow/place.tcl flow/spares.tcl flow/scan.tcl $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
$(FLOW_DIR)/04_place.odb: $(FLOW_DIR)/04_place.inputs
	$(call logged,$(LAYPNR) -exit flow/place.tcl,$(FLOW_DIR)/04_place.log)
	@cat $(FLOW_DIR)/04_place.timing.txt | head -2

cts: $(FLOW_DIR)/05_cts.odb
$(FLOW_DIR)/05_cts.inputs: $(FLOW_DIR)/04_place.odb flow/cts.tcl $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
$(FLOW_DIR)/05_cts.odb: $(FLOW_DIR)/05_cts.inputs
	$(call logged,$(LAYPNR) -exit flow/cts.tcl,$(FLOW_DIR)/05_cts.log)
	@head -5 $(FLOW_DIR)/05_cts.timing.txt

grt: $(FLOW_DIR)/06_grt.odb
$(FLOW_DIR)/06_grt.inputs: $(FLOW_DIR)/05_cts.odb flow/grt.tcl $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
$(FLOW_DIR)/06_grt.odb: $(FLOW_DIR)/06_grt.inputs
	$(call logged,$(LAYPNR) -exit flow/grt.tcl,$(FLOW_DIR)/06_grt.log)
	@grep -E '^grt:' $(FLOW_DIR)/06_grt.log
	@head -5 $(FLOW_DIR)/06_grt.timing.txt

route: $(FLOW_DIR)/07_route.odb
$(FLOW_DIR)/07_route.inputs: $(FLOW_DIR)/06_grt.odb flow/route.tcl $(FLOW_ROUTED_REPAIR) $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
$(FLOW_DIR)/07_route.odb: $(FLOW_DIR)/07_route.inputs
	$(call logged,$(LAYPNR) -exit flow/route.tcl,$(FLOW_DIR)/07_route.log)
	@grep -E '^route:' $(FLOW_DIR)/07_route.log
	@head -5 $(FLOW_DIR)/07_route.timing.txt

# Fill, the final DEF, the netlist without fill and taps, and a SPEF for each corner
finish: $(FLOW_DIR)/08_final.odb
$(FLOW_DIR)/08_final.inputs: $(FLOW_DIR)/07_route.odb flow/finish.tcl $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
$(FLOW_DIR)/08_final.odb: $(FLOW_DIR)/08_final.inputs
	$(call logged,$(LAYPNR) -exit flow/finish.tcl,$(FLOW_DIR)/08_final.log)
	@head -5 $(FLOW_DIR)/08_final.timing.txt

# GDS: KLayout streams the final DEF with the kit's cell and SRAM layouts
CELL_GDS := $(LIBERTY_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(LIBERTY_DIR)/sky130_sram_macros/gds/$(SRAM_NAME).gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DEF2GDS = $(KLAYOUT_PYTHON) scripts/def2gds.py --top afs --tech $(PLATFORM_DIR)/sky130hd.lyt \
  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(KIT_DIR)/$(SRAM_NAME).lef --gds $(CELL_GDS) $(SRAM_GDS)
gds: $(FLOW_DIR)/afs.gds
$(FLOW_DIR)/afs.gds: $(FLOW_DIR)/08_final.odb scripts/def2gds.py
	$(call logged,$(DEF2GDS) --def $(FLOW_DIR)/08_final.def --out $@,$(FLOW_DIR)/gds.log)
	@tail -3 $(FLOW_DIR)/gds.log

layout: gds

# Hand-off views of each revision, from its routed design, into a folder of its own. Each
# corner's timing view is written in a session of its own, from constraints without the driving
# cells.
MODES := func shift
HANDOFF_REVISIONS := afs afs_eco
.PHONY: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc

# Rules for one revision: its name and the folder of its final layout
define handoff_rules
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_GDS := $$($(1)_HANDOFF)/afs.gds
$(1)_LEF := $$($(1)_HANDOFF)/afs.lef
$(1)_LIB := $$(foreach corner,$(CORNERS),$$($(1)_HANDOFF)/afs_$$(corner).lib)
$(1)_NETLIST := $$($(1)_HANDOFF)/afs.v
$(1)_SPEF := $$(foreach corner,$(CORNERS),$$($(1)_HANDOFF)/afs_$$(corner).spef)
$(1)_SDC := $$(foreach mode,$(MODES),$$($(1)_HANDOFF)/afs_$$(mode).sdc)
$(1)_VIEWS := $$($(1)_GDS) $$($(1)_LEF) $$($(1)_LIB) $$($(1)_NETLIST) $$($(1)_SPEF) $$($(1)_SDC)
$(1)_ENV := VIEW_SOURCE=$(2) VIEW_DIR=$$($(1)_HANDOFF)

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_VIEWS)
	@ls -l $$^
handoff-gds: $$($(1)_GDS)
handoff-lef: $$($(1)_LEF)
handoff-lib: $$($(1)_LIB)
handoff-netlist: $$($(1)_NETLIST)
handoff-spef: $$($(1)_SPEF)
handoff-sdc: $$($(1)_SDC)

$$($(1)_GDS): $(2)/afs.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$$($(1)_NETLIST): $(2)/08_final.odb
	@mkdir -p $$(dir $$@)
	cp $(2)/08_final.v $$@
$$($(1)_HANDOFF)/afs_%.spef: $(2)/08_final.odb
	@mkdir -p $$(dir $$@)
	cp $(2)/08_final.$$*.spef $$@
$$($(1)_HANDOFF)/views.sdc: constraints/func.sdc
	@mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$< > $$@
$$($(1)_HANDOFF)/afs_%.lib: $(2)/08_final.odb $$($(1)_HANDOFF)/views.sdc flow/views.tcl
	$$(call logged,$$($(1)_ENV) FLOW_CORNER=$$* $(LAYPNR) -exit flow/views.tcl,$$($(1)_HANDOFF)/views_$$*.log)
$$($(1)_LEF): $(2)/08_final.odb flow/abstract.tcl
	$$(call logged,$$($(1)_ENV) $(LAYPNR) -exit flow/abstract.tcl,$$($(1)_HANDOFF)/abstract.log)
$$($(1)_HANDOFF)/afs_%.sdc: $(2)/08_final.odb constraints/%.sdc flow/mode_view.tcl
	$$(call logged,$$($(1)_ENV) FLOW_CORNER=ss FLOW_MODE=$$* $(LAYPNR) -exit flow/mode_view.tcl,$$($(1)_HANDOFF)/mode_$$*.log)
endef

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Netlist of the placed design, without taps, for the equivalence check
placed-netlist: $(FLOW_DIR)/04_place.v
$(FLOW_DIR)/04_place.v.inputs: $(FLOW_DIR)/04_place.odb flow/netlist.tcl flow/setup.tcl FORCE
	$(call stamp,$(LAYPNR))
$(FLOW_DIR)/04_place.v: $(FLOW_DIR)/04_place.v.inputs
	$(call logged,$(LAYPNR) -exit flow/netlist.tcl,$(FLOW_DIR)/04_place.netlist.log)

# Reports and checks on the saved stages
clock-report: $(FLOW_DIR)/05_cts.odb
	$(call checked,$(LAYPNR) -exit scripts/clock_report.tcl,$(FLOW_DIR)/05_cts.clock.log)

# The same report on the final layout with its extracted wires
clock-report-final: $(FLOW_DIR)/08_final.odb
	$(call checked,CLOCK_STAGE=08_final $(LAYPNR) -exit scripts/clock_report.tcl,$(FLOW_DIR)/08_final.clock.log)

floorplan-check: $(FLOW_DIR)/04_place.odb
	$(call checked,$(LAYPNR) -exit scripts/check_floorplan.tcl,$(FLOW_DIR)/04_place.floorplan.log)

# Constraints in both modes, macros and supplies of the placed design; any fault stops make
flow-checks: $(FLOW_DIR)/04_place.odb
	$(call checked,CHECK_MODE=func $(LAYPNR) -exit scripts/check_constraints.tcl,$(FLOW_DIR)/04_place.func.log)
	$(call checked,CHECK_MODE=shift $(LAYPNR) -exit scripts/check_constraints.tcl,$(FLOW_DIR)/04_place.shift.log)
	$(call checked,$(LAYPNR) -exit scripts/check_layout.tcl,$(FLOW_DIR)/04_place.layout.log)

early: $(FLOW_DIR)/04_place.odb
	$(SIGNOFF) run signoff/afs.toml --early $(FLOW_DIR)/04_place.def --out build/signoff_early

# Equivalence of the placed netlist with the RTL. The reference and the netlist copy leave out the
# scan outputs, which the RTL ties low and the chains drive.
EQUIV_IN := $(EQUIV_DIR)/in
SCAN_OUTPUTS := scan_out

$(EQUIV_DIR)/reference.inputs: $(RTL_SOURCES) FORCE
	$(call stamp,$(GATESYN))
$(EQUIV_IN)/afs_ref.v: $(EQUIV_DIR)/reference.inputs
	@mkdir -p $(EQUIV_IN)
	$(call logged,$(GATESYN) ref --top afs --lib $(CELL_LIB) --lib $(SRAM_LIB) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQUIV_DIR)/findings.txt --threads $(EQUIV_THREADS) \
	  -o $@ rtl/afs_pkg.sv $(filter-out rtl/afs_pkg.sv,$(RTL_SOURCES)),$(EQUIV_DIR)/reference.log)

$(EQUIV_IN)/afs_placed.v: $(FLOW_DIR)/04_place.v tools/strip_ports.py
	@mkdir -p $(dir $@)
	$(PYTHON) tools/strip_ports.py $< $@ $(SCAN_OUTPUTS)

# Synthesis stages guide the search
$(EQUIV_IN)/stages: $(SYNTH_NETLIST)
	@rm -rf $@ && mkdir -p $(dir $@)
	cp -r $(SYNTH_DIR)/stages $@

# Fill in the job file for a netlist, rewriting it only when the settings change
define equiv_job
	@mkdir -p $(dir $@)
	@sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@NETLIST@|$(1)|' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: settings changed"; fi
endef
$(EQUIV_DIR)/job.yaml: tools/equiv.yaml.in FORCE
	$(call equiv_job,afs_placed.v)

# The checker refuses a path through a symbolic link, and build/ is one, so it runs in the real
# folder with its inputs one level below. Only exit 0 passes, and exit 2 (no answer) fails like a
# difference.
define equiv_run
	@echo "$(EQCHECK) --config job.yaml > $(1)/eqcheck.out"
	@cd "$$(realpath $(1))" && rm -f report.json eqcheck.log eqcheck.out || exit 1; \
	  $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|diagnosis' eqcheck.out; \
	  [ $$status -eq 0 ] || { echo "FAIL: equivalence, exit $$status"; exit 1; }
endef
equiv: $(EQUIV_IN)/afs_ref.v $(EQUIV_IN)/afs_placed.v $(EQUIV_IN)/stages $(EQUIV_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_DIR))
	@echo "equiv: PASS"

# Picture of the placed design: OpenROAD draws the DEF that laypnr wrote at 1 um a pixel, where
# it shows every cell, and ImageMagick scales it down
layout-image: $(FLOW_DIR)/04_place.odb flow/image.tcl
	@mkdir -p doc/images
	LAYOUT_DEF=$(FLOW_DIR)/04_place.def LAYOUT_IMAGE=$(FLOW_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1
	convert $(FLOW_DIR)/placed_full.png -resize 800x -colors 64 doc/images/placed.png
	@ls -l doc/images/placed.png

routed-image: $(FLOW_DIR)/08_final.odb flow/image.tcl
	@mkdir -p doc/images
	LAYOUT_DEF=$(FLOW_DIR)/08_final.def LAYOUT_IMAGE=$(FLOW_DIR)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/image.tcl > $(FLOW_DIR)/routed_image.log 2>&1
	convert $(FLOW_DIR)/routed_full.png -resize 800x -colors 64 doc/images/routed.png
	@ls -l doc/images/routed.png

FORCE:

# ECO revision: the patch applied to a copy of the sources, synthesized by the same script in
# that copy, then a layout stage on the base's final database
ECO_PATCH ?= eco/guard.patch
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_NETLIST := $(ECO_SYNTH_DIR)/afs.v
ECO_COPIED := rtl tb tests constraints
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null)

.PHONY: eco-src eco-synth eco eco-gds

# Fresh copy with the patch applied; the patch must apply cleanly. The stamp holds what synthesis
# reads, so that a change to a testbench alone leaves the ECO's layout alone.
eco-src: $(ECO_SRC)/patch.inputs
$(ECO_SRC)/patch.inputs: $(ECO_PATCH) $(ECO_COPIED_FILES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --forward --batch -d $(ECO_SRC) < $(ECO_PATCH)
	@find $(ECO_SRC) -name '*.orig' -delete
	@cd $(ECO_SRC) && find rtl constraints -type f | sort | xargs sha256sum > patch.inputs

eco-synth: $(ECO_NETLIST)
$(ECO_SYNTH_DIR)/synth.inputs: $(ECO_SRC)/patch.inputs tools/synth.tcl FORCE
	$(call stamp,$(GATESYN))
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.inputs
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call logged,cd $(ECO_SRC) && $(GATESYN) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO_SYNTH_DIR),$(CURDIR)/$(ECO_SYNTH_DIR)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH_DIR)/results.txt

# Patch for the base's final netlist: cones copied from the new netlist, rewired pins and swept
# gates, checked by simulation against every register and macro input of the new netlist
ECO_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(KIT_DIR)/$(SRAM_NAME).lef
ECO_DIFF = $(PYTHON) scripts/eco_diff.py --new $(ECO_NETLIST) --liberty $(CELL_LIB) --lef $(ECO_LEFS) \
  --inserted 'scan_out*' --patch $(ECO_PATCH) --rtl $(ECO_SRC)/rtl
$(ECO_FLOW_DIR)/patch.txt: $(ECO_NETLIST) $(FLOW_DIR)/08_final.odb scripts/eco_diff.py
	$(call logged,$(ECO_DIFF) --base $(FLOW_DIR)/08_final.v --out $@,$(ECO_FLOW_DIR)/patch.log)
	@grep -E 'changed|flops,' $(ECO_FLOW_DIR)/patch.log

# The patch's copied gates on the spare cells' gate types, for a change in metal alone: the
# copied gates as one module, mapped by gatesyn to those types and written back into the patch.
# buf_4 repeats a net where two outputs are equal or an output equals an input, and conb_1 gives
# a constant.
ECO_SPARE_GATES := $(addprefix sky130_fd_sc_hd__,nand2_2 nor2_2 inv_2 mux2_2 xnor2_2 a21oi_2 o21ai_2 buf_4 conb_1)
ECO_CONE_TOP := eco_patch_cone
ECO_MAP = $(PYTHON) scripts/eco_map.py --liberty $(CELL_LIB) --module $(ECO_CONE_TOP)
.PHONY: eco-map eco-map-check
eco-map: $(ECO_FLOW_DIR)/patch_mapped.txt

$(ECO_FLOW_DIR)/patch_cone.v: $(ECO_FLOW_DIR)/patch.txt scripts/eco_map.py
	$(call logged,$(ECO_MAP) --patch $< --write-cone $@,$(ECO_FLOW_DIR)/patch_cone.log)
	@grep -E '^eco_map: cone' $(ECO_FLOW_DIR)/patch_cone.log
$(ECO_FLOW_DIR)/patch_cone_mapped.v: $(ECO_FLOW_DIR)/patch_cone.v tools/eco_map.tcl
	$(call logged,$(GATESYN) tools/eco_map.tcl $(CELL_LIB) $< $@ $(ECO_CONE_TOP) $(ECO_SPARE_GATES),$(ECO_FLOW_DIR)/patch_map.log)
	@grep -E '^(cells|area)' $(ECO_FLOW_DIR)/patch_map.log
$(ECO_FLOW_DIR)/patch_mapped.txt: $(ECO_FLOW_DIR)/patch.txt $(ECO_FLOW_DIR)/patch_cone_mapped.v scripts/eco_map.py
	$(call logged,$(ECO_MAP) --patch $< --mapped $(ECO_FLOW_DIR)/patch_cone_mapped.v \
	  --allowed $(ECO_SPARE_GATES) --out $@,$(ECO_FLOW_DIR)/patch_mapped.log)
	@sed -n '/^eco_map: after/,$$p' $(ECO_FLOW_DIR)/patch_mapped.log

# Equivalence of the mapping, in two proofs against the cone of the patch: the mapped module,
# and the cone written back from the mapped patch, which covers the renaming too. Both are
# combinational, so registers: paired claims equal outputs for every input. ECO_MAP_CANDIDATE
# takes another mapped module in place of synthesis's.
ECO_MAP_CANDIDATE ?= $(ECO_FLOW_DIR)/patch_cone_mapped.v
ECO_MAP_EQUIV_DIR := $(ECO_DIR)/map_equiv
ECO_MAP_PATCH_EQUIV_DIR := $(ECO_DIR)/map_equiv_patch
$(ECO_FLOW_DIR)/patch_mapped_cone.v: $(ECO_FLOW_DIR)/patch_mapped.txt scripts/eco_map.py
	$(call logged,$(ECO_MAP) --patch $< --write-cone $@,$(ECO_FLOW_DIR)/patch_mapped_cone.log)

# Fill in the job of one proof and copy its two modules into in/
define eco_map_job
	@rm -rf $(1)/in && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	@sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@TOP@|$(ECO_CONE_TOP)|' tools/eco_map_equiv.yaml.in > $(1)/job.yaml
endef
eco-map-check: $(ECO_FLOW_DIR)/patch_cone.v $(ECO_MAP_CANDIDATE) $(ECO_FLOW_DIR)/patch_mapped_cone.v tools/eco_map_equiv.yaml.in
	$(call eco_map_job,$(ECO_MAP_EQUIV_DIR),$(ECO_FLOW_DIR)/patch_cone.v,$(ECO_MAP_CANDIDATE))
	$(call equiv_run,$(ECO_MAP_EQUIV_DIR))
	@echo "eco-map-check: $(ECO_MAP_CANDIDATE) equals the cone of the patch"
	$(call eco_map_job,$(ECO_MAP_PATCH_EQUIV_DIR),$(ECO_FLOW_DIR)/patch_cone.v,$(ECO_FLOW_DIR)/patch_mapped_cone.v)
	$(call equiv_run,$(ECO_MAP_PATCH_EQUIV_DIR))
	@echo "eco-map-check: PASS, the mapped patch computes the cone of the patch"

# The guard revision as a change of metal alone: the mapped patch bound to spare cells on the
# base's final database, the changed nets routed in a scratch session that holds every other
# net's wiring, their wiring spliced into the bound design, then the final views. ECO_STYLE=cells
# builds the all-layer revision of release 1.1 instead, with new cells.
ECO_STYLE ?= metal
ECO_COMPARE_OPTIONS := $(if $(filter metal,$(ECO_STYLE)),--metal-only --changed-nets $(ECO_FLOW_DIR)/eco_6_changed_nets.txt)

# Bound spare flops keep their names in the layout; this map gives each one's register to the
# checks that pair registers by name
ECO_BOUND_FLOPS := $(if $(filter metal,$(ECO_STYLE)),$(ECO_FLOW_DIR)/eco_bound_flops.txt)
eco: $(ECO_FLOW_DIR)/08_final.odb
ifeq ($(ECO_STYLE),metal)
$(ECO_FLOW_DIR)/eco_5_bind.inputs: $(ECO_FLOW_DIR)/patch_mapped.txt $(FLOW_DIR)/08_final.odb flow/eco/bind.tcl $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
# Binding, the route of the changed nets, the splice and the final views go together, in up to
# five attempts: where the route does not close, the next binding leaves out the spares under
# its violations, and the nets that break an antenna rule, miss a slew or load limit, or slow a
# path that misses setup are split in the next binding. Each of eco-24's first three attempts
# handed back one or two other nets that missed a load limit by under 0.01 pF on extracted wires.
$(ECO_FLOW_DIR)/08_final.odb: $(ECO_FLOW_DIR)/eco_5_bind.inputs flow/eco/metal_route.tcl flow/eco/metal_import.tcl \
  flow/eco/metal_finish.tcl scripts/def_splice.py
	@rm -f $(ECO_FLOW_DIR)/eco_avoid.txt $(ECO_FLOW_DIR)/eco_split.txt
	@for attempt in 1 2 3 4 5; do \
	  echo "eco: attempt $$attempt"; \
	  $(LAYPNR) -exit flow/eco/bind.tcl > $(ECO_FLOW_DIR)/eco_bind.log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/eco_bind.log; exit 1; }; \
	  grep -E '^eco: .*(spares bound|cells added|touched|spare buffers|left out|round)' $(ECO_FLOW_DIR)/eco_bind.log; \
	  if ! $(LAYPNR) -exit flow/eco/metal_route.tcl > $(ECO_FLOW_DIR)/eco_route.log 2>&1; then \
	    grep -E '^eco route: [0-9]|round|Error' $(ECO_FLOW_DIR)/eco_route.log; \
	    grep -q 'written to' $(ECO_FLOW_DIR)/eco_route.log && continue; exit 1; fi; \
	  grep -E '^eco route: [0-9]|round' $(ECO_FLOW_DIR)/eco_route.log; \
	  $(PYTHON) scripts/def_splice.py --design $(ECO_FLOW_DIR)/eco_5_bind.def --routed $(ECO_FLOW_DIR)/eco_6_scratch.def \
	    --nets $(ECO_FLOW_DIR)/eco_6_changed_nets.txt --out $(ECO_FLOW_DIR)/eco_6_route.def \
	    > $(ECO_FLOW_DIR)/eco_splice.log 2>&1 || { tail -5 $(ECO_FLOW_DIR)/eco_splice.log; exit 1; }; \
	  tail -1 $(ECO_FLOW_DIR)/eco_splice.log; \
	  $(LAYPNR) -exit flow/eco/metal_import.tcl > $(ECO_FLOW_DIR)/eco_import.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/eco_import.log; exit 1; }; \
	  if $(LAYPNR) -exit flow/eco/metal_finish.tcl > $(ECO_FLOW_DIR)/08_final.log 2>&1; then \
	    echo "eco: base | ECO" && paste -d '|' <(head -7 $(FLOW_DIR)/08_final.timing.txt) <(head -7 $(ECO_FLOW_DIR)/08_final.timing.txt); \
	    sed 's/^/eco: /' $(ECO_FLOW_DIR)/eco_counts.txt; exit 0; fi; \
	  head -7 $(ECO_FLOW_DIR)/08_final.timing.txt; grep -E '^eco finish|Error' $(ECO_FLOW_DIR)/08_final.log; \
	  grep -q 'written to' $(ECO_FLOW_DIR)/08_final.log && continue; exit 1; \
	done; exit 1
$(ECO_FLOW_DIR)/eco_5_bind.odb $(ECO_FLOW_DIR)/eco_6_route.def $(ECO_BOUND_FLOPS): $(ECO_FLOW_DIR)/08_final.odb
else
$(ECO_FLOW_DIR)/eco_5_grt.inputs: $(ECO_FLOW_DIR)/patch.txt $(FLOW_DIR)/08_final.odb flow/eco/edit.tcl flow/scan.tcl $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
$(ECO_FLOW_DIR)/eco_5_grt.odb: $(ECO_FLOW_DIR)/eco_5_grt.inputs
	$(call logged,$(LAYPNR) -exit flow/eco/edit.tcl,$(ECO_FLOW_DIR)/eco_edit.log)
	@grep -E '^eco: .*(added|routed again|chain)' $(ECO_FLOW_DIR)/eco_edit.log

$(ECO_FLOW_DIR)/eco_6_route.inputs: $(ECO_FLOW_DIR)/eco_5_grt.odb flow/eco/route.tcl $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
$(ECO_FLOW_DIR)/eco_6_route.odb: $(ECO_FLOW_DIR)/eco_6_route.inputs
	$(call logged,$(LAYPNR) -exit flow/eco/route.tcl,$(ECO_FLOW_DIR)/eco_route.log)
	@grep -E '^eco route:' $(ECO_FLOW_DIR)/eco_route.log

$(ECO_FLOW_DIR)/08_final.inputs: $(ECO_FLOW_DIR)/eco_6_route.odb flow/eco/finish.tcl $(FLOW_SETUP) FORCE
	$(call stamp,$(LAYPNR))
$(ECO_FLOW_DIR)/08_final.odb: $(ECO_FLOW_DIR)/08_final.inputs
	$(call logged,$(LAYPNR) -exit flow/eco/finish.tcl,$(ECO_FLOW_DIR)/08_final.log)
	@echo "eco: base | ECO" && paste -d '|' <(head -7 $(FLOW_DIR)/08_final.timing.txt) <(head -7 $(ECO_FLOW_DIR)/08_final.timing.txt)
	@sed 's/^/eco: cells and nets /' $(ECO_FLOW_DIR)/eco_counts.txt
endif
$(ECO_FLOW_DIR)/08_final.v $(ECO_FLOW_DIR)/08_final.def: $(ECO_FLOW_DIR)/08_final.odb

eco-gds: $(ECO_FLOW_DIR)/afs.gds
$(ECO_FLOW_DIR)/afs.gds: $(ECO_FLOW_DIR)/08_final.odb scripts/def2gds.py
	$(call logged,$(DEF2GDS) --def $(ECO_FLOW_DIR)/08_final.def --out $@,$(ECO_FLOW_DIR)/gds.log)
	@tail -3 $(ECO_FLOW_DIR)/gds.log

# Equivalence of the ECO's routed netlist with the patched RTL, in two proofs: the ECO's
# synthesized netlist against the patched RTL, as for the base, and the routed netlist against
# that synthesized netlist, register by register. Proved in one step, the routed netlist, which
# holds the base's cells and the ECO's new cones, matched neither synthesis's stages, and the
# checker gave no answer within its budget.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_EQUIV_IN := $(ECO_EQUIV_DIR)/in
ECO_GATES_DIR := $(ECO_DIR)/equiv_gates
ECO_GATES_IN := $(ECO_GATES_DIR)/in
.PHONY: equiv-eco
$(ECO_EQUIV_IN)/afs_ref.v: $(ECO_SRC)/patch.inputs
	@mkdir -p $(ECO_EQUIV_IN)
	$(call logged,$(GATESYN) ref --top afs --lib $(CELL_LIB) --lib $(SRAM_LIB) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(ECO_EQUIV_DIR)/findings.txt --threads $(EQUIV_THREADS) \
	  -o $@ $(ECO_SRC)/rtl/afs_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '/afs_pkg.sv$$'),$(ECO_EQUIV_DIR)/reference.log)
$(ECO_EQUIV_IN)/afs_synth.v: $(ECO_NETLIST) tools/strip_ports.py
	@mkdir -p $(dir $@)
	$(PYTHON) tools/strip_ports.py $< $@ $(SCAN_OUTPUTS)
$(ECO_EQUIV_IN)/stages: $(ECO_NETLIST)
	@rm -rf $@ && mkdir -p $(dir $@)
	cp -r $(ECO_SYNTH_DIR)/stages $@
$(ECO_EQUIV_DIR)/job.yaml: tools/equiv.yaml.in FORCE
	$(call equiv_job,afs_synth.v)
$(ECO_GATES_IN)/afs_synth.v: $(ECO_EQUIV_IN)/afs_synth.v $(ECO_EQUIV_IN)/afs_ref.v
	@mkdir -p $(dir $@)
	cp $(ECO_EQUIV_IN)/afs_synth.v $(ECO_EQUIV_IN)/afs_ref.v.boxes $(dir $@)
$(ECO_GATES_IN)/afs_routed.v: $(ECO_FLOW_DIR)/08_final.v $(ECO_BOUND_FLOPS) tools/strip_ports.py
	@mkdir -p $(dir $@)
	$(PYTHON) tools/strip_ports.py --drop-unused-spares $(if $(ECO_BOUND_FLOPS),--bound-flops $(ECO_BOUND_FLOPS)) \
	  $< $@ $(SCAN_OUTPUTS)
$(ECO_GATES_DIR)/job.yaml: tools/equiv_gates.yaml.in FORCE
	$(call equiv_job,afs_routed.v)
equiv-eco: $(ECO_EQUIV_IN)/afs_ref.v $(ECO_EQUIV_IN)/afs_synth.v $(ECO_EQUIV_IN)/stages $(ECO_EQUIV_DIR)/job.yaml \
  $(ECO_GATES_IN)/afs_synth.v $(ECO_GATES_IN)/afs_routed.v $(ECO_GATES_DIR)/job.yaml
	$(call equiv_run,$(ECO_EQUIV_DIR))
	@echo "equiv-eco: the synthesized netlist equals the patched RTL"
	$(call equiv_run,$(ECO_GATES_DIR))
	@echo "equiv-eco: PASS, the routed netlist equals the synthesized netlist, register by register"

# The ECO's routed netlist against its synthesized one by simulation, from the same random
# register values; a screen ahead of the equivalence check, not a proof
.PHONY: eco-verify
eco-verify: $(ECO_FLOW_DIR)/08_final.odb $(ECO_BOUND_FLOPS) scripts/eco_diff.py
	$(call checked,$(ECO_DIFF) --base $(ECO_FLOW_DIR)/08_final.v $(if $(ECO_BOUND_FLOPS),--bound-flops $(ECO_BOUND_FLOPS)) \
	  --verify,$(ECO_FLOW_DIR)/eco_verify.log)

# Cells added, moved and resized, nets routed again, and the power grid, against the base
.PHONY: eco-compare
eco-compare: $(ECO_FLOW_DIR)/08_final.odb $(FLOW_DIR)/08_final.odb scripts/eco_compare.py
	$(call checked,$(PYTHON) scripts/eco_compare.py $(FLOW_DIR)/08_final.def $(ECO_FLOW_DIR)/08_final.def \
	  --max-changed 250 $(ECO_COMPARE_OPTIONS) --report $(ECO_FLOW_DIR)/eco_compare.txt,$(ECO_FLOW_DIR)/eco_compare.log)

# Clock tree and floorplan checks on the ECO's final layout, whose tree has the new flops as sinks
.PHONY: clock-report-eco floorplan-check-eco
clock-report-eco: $(ECO_FLOW_DIR)/08_final.odb
	$(call checked,STAGE_DIR=$(ECO_FLOW_DIR) CLOCK_STAGE=08_final $(LAYPNR) -exit scripts/clock_report.tcl,$(ECO_FLOW_DIR)/08_final.clock.log)
floorplan-check-eco: $(ECO_FLOW_DIR)/08_final.odb
	$(call checked,STAGE_DIR=$(ECO_FLOW_DIR) CHECK_STAGE=08_final CHECK_FLOORPLAN=$(FLOW_DIR)/01_floorplan.def \
	  CHECK_CHAIN_SPREAD=$$(( $$(grep -c '^flop ' $(ECO_FLOW_DIR)/patch.txt) + 1 )) \
	  $(LAYPNR) -exit scripts/check_floorplan.tcl,$(ECO_FLOW_DIR)/08_final.floorplan.log)

# Worst functional setup path of each group at ss on the final layout's extracted wires, into
# 08_final.margins.txt beside the database
.PHONY: margin-report margin-report-eco
margin-report: $(FLOW_DIR)/08_final.odb
	$(call checked,$(LAYPNR) -exit scripts/margin_report.tcl,$(FLOW_DIR)/08_final.margins.log)
margin-report-eco: $(ECO_FLOW_DIR)/08_final.odb
	$(call checked,STAGE_DIR=$(ECO_FLOW_DIR) $(LAYPNR) -exit scripts/margin_report.tcl,$(ECO_FLOW_DIR)/08_final.margins.log)

# Worst setup path at ss that the ECO left untouched, in the ECO and in the base
.PHONY: eco-untouched
eco-untouched: $(ECO_FLOW_DIR)/08_final.odb $(FLOW_DIR)/08_final.odb scripts/untouched_paths.tcl
	$(call checked,STAGE_DIR=$(ECO_FLOW_DIR) CHANGED_NETS=$(ECO_FLOW_DIR)/eco_6_changed_nets.txt \
	  UNTOUCHED_RESULT=$(ECO_FLOW_DIR)/eco_untouched.txt $(LAYPNR) -exit scripts/untouched_paths.tcl,$(ECO_FLOW_DIR)/eco_untouched.log)
	$(call checked,UNTOUCHED_RESULT=$(ECO_FLOW_DIR)/eco_untouched.txt $(LAYPNR) -exit scripts/untouched_paths.tcl,$(ECO_FLOW_DIR)/eco_untouched_base.log)

# Table of the spare cells for the integration notes, from the base's final layout
.PHONY: spare-table
spare-table: $(FLOW_DIR)/08_final.odb scripts/spare_table.tcl
	$(call checked,SPARE_TABLE=doc/spare_cells.rst $(LAYPNR) -exit scripts/spare_table.tcl,$(FLOW_DIR)/spare_table.log)

# Hand-off rules of both revisions, once the ECO's folders are known
$(eval $(call handoff_rules,afs,$(FLOW_DIR)))
$(eval $(call handoff_rules,afs_eco,$(ECO_FLOW_DIR)))
