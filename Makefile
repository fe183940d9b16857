# Parula-FGU implementation flow
TOP := parula_fgu
BUILD := build/flow
LOGS := $(BUILD)/logs
THREADS ?= 8
LANES ?= 10
# ABC maps to a delay target below the 941 ps period, because it sees no wires,
# derates, uncertainty or scan flops and relaxes every path up to its target.
ABC_TARGET_PS ?= 680
# The flow times the functional constraints with scan_en free, so that the
# enable is buffered and the shift paths get hold repair (constraints/flow.sdc).
SDC ?= constraints/flow.sdc
SDC_FILES := $(SDC) constraints/parula_fgu.sdc constraints/variation.sdc
RTL_FILES ?= $(shell python3 -c 'import glob, json; files = [f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))]; print(" ".join(dict.fromkeys(files)))')

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_SOURCES := $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(PLATFORM)/lib/NLDM/fakeram_256x64.lib
# FF views, one file a library (SIMPLE_RVT ships the same view under two dates)
FAST_LIB_SOURCES := $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2[12]*.lib*)))

# Hand-off views, one session a mode and corner
# Each session writes the mode's chip constraints and clock table at its corner,
# and the functional one also the corner's Liberty model.
VIEWS := $(BUILD)/views
VIEW_TABLES := $(BUILD)/reports/views
VIEW_CORNERS := ss ff tt
VIEW_MODES := func shift
VIEW_SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/parula_fgu.sdc constraints/variation.sdc
TYPICAL_LIB_SOURCES := $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
VIEW_SESSIONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_CHIP_SDC := $(foreach session,$(VIEW_SESSIONS),$(VIEWS)/$(TOP)_$(session).sdc)
VIEW_CORNER_FILES := $(VIEW_CHIP_SDC) $(foreach session,$(VIEW_SESSIONS),$(VIEWS)/$(TOP)_clocks_$(session).txt) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)

export TOP LANES ABC_TARGET_PS SDC RTL_FILES THREADS FLOW_HOME
export BUILD_DIR := $(BUILD)
export OUT_DIR := $(BUILD)
export LIB_DIR := $(BUILD)/lib
export TMPDIR := /tmp
export FAST_LIBS := $(FAST_LIB_SOURCES)
export TYPICAL_LIBS := $(TYPICAL_LIB_SOURCES)
export VIEW_CORNERS

OPENROAD := openroad -no_init -exit -threads $(THREADS)
FLOW_TCL := flow/setup.tcl

.PHONY: all synth floorplan scan pdn slices global place cts route eco post repair final views ci-flow check-floorplan check-slices clean
all: place

# Content hashes
# A stage reruns when the hash of its inputs and settings changes, not when a
# file's date does. Paths are kept relative to the build folder, so a copy of
# a build folder carries on where the original stopped.
define inputs
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1) | sed 's| $(BUILD)/| BUILD/|'; echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

FORCE:

$(BUILD)/hash/lib: FORCE
	$(call inputs,$(LIB_SOURCES))
$(BUILD)/hash/synth: $(BUILD)/hash/lib FORCE
	$(call inputs,$(RTL_FILES) flow/synth.tcl $(BUILD)/hash/lib,$(TOP) $(LANES) $(ABC_TARGET_PS))
$(BUILD)/hash/floorplan: $(BUILD)/1_synth.v FORCE
	$(call inputs,$(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_TCL) $(SDC_FILES))
$(BUILD)/hash/scan: $(BUILD)/2_floorplan.odb FORCE
	$(call inputs,$(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_TCL))
$(BUILD)/hash/pdn: $(BUILD)/2_scan.odb FORCE
	$(call inputs,$(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_TCL))
$(BUILD)/hash/slices: $(BUILD)/2_pdn.odb FORCE
	$(call inputs,$(BUILD)/2_pdn.odb flow/slices.tcl flow/slice_plan.tcl $(FLOW_TCL) $(SDC_FILES))
$(BUILD)/hash/global: $(BUILD)/3_slices.odb FORCE
	$(call inputs,$(BUILD)/3_slices.odb flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/fences.tcl $(FLOW_TCL) $(SDC_FILES))
$(BUILD)/hash/place: $(BUILD)/3_slices.odb FORCE
	$(call inputs,$(BUILD)/3_slices.odb flow/place.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/image.py flow/fences.tcl $(FLOW_TCL) $(SDC_FILES))
$(BUILD)/hash/cts: $(BUILD)/3_place.odb FORCE
	$(call inputs,$(BUILD)/3_place.odb flow/cts.tcl $(FLOW_TCL) $(SDC_FILES) $(FAST_LIB_SOURCES))
$(BUILD)/hash/route: $(BUILD)/4_cts.odb FORCE
	$(call inputs,$(BUILD)/4_cts.odb flow/route.tcl $(FLOW_TCL) $(SDC_FILES) $(FAST_LIB_SOURCES))
$(BUILD)/hash/eco: $(BUILD)/5_route.odb FORCE
	$(call inputs,$(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/eco.tcl flow/reroute.tcl $(FLOW_TCL) $(SDC_FILES) $(FAST_LIB_SOURCES))
$(BUILD)/hash/post: $(BUILD)/5_eco.odb FORCE
	$(call inputs,$(BUILD)/5_eco.odb $(BUILD)/5_eco.spef $(wildcard $(BUILD)/reports/eco_drc.rpt $(BUILD)/reports/route_drc.rpt) flow/post_route.tcl flow/reroute.tcl $(FLOW_TCL) $(SDC_FILES) $(FAST_LIB_SOURCES) $(TYPICAL_LIB_SOURCES))
$(BUILD)/hash/repair: $(BUILD)/5_post.odb FORCE
	$(call inputs,$(BUILD)/5_post.odb $(BUILD)/5_post.spef flow/post_repair.tcl flow/reroute.tcl $(FLOW_TCL) $(SDC_FILES) $(FAST_LIB_SOURCES))
$(BUILD)/hash/final: $(BUILD)/5_repair.odb FORCE
	$(call inputs,$(BUILD)/5_repair.odb $(BUILD)/5_repair.spef flow/final.tcl flow/layout_image.py $(FLOW_TCL))
$(addprefix $(BUILD)/hash/views_,$(VIEW_SESSIONS)): $(BUILD)/hash/views_%: $(BUILD)/6_final.gds FORCE
	$(call inputs,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views_corner.tcl flow/views_compare.py $(VIEW_SDC_FILES) $(BUILD)/hash/lib $(FAST_LIB_SOURCES) $(TYPICAL_LIB_SOURCES),$*)
$(BUILD)/hash/views: $(VIEW_CHIP_SDC) FORCE
	$(call inputs,$(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.spef $(VIEW_CORNER_FILES) flow/views.tcl scripts/check_lef.py $(FLOW_TCL),$(VIEW_CORNERS))

# Libraries
# ABC reads no compressed Liberty, so the build keeps plain copies.
$(BUILD)/lib/.done: $(BUILD)/hash/lib
	@mkdir -p $(@D)
	for lib in $(LIB_SOURCES); do case $$lib in *.gz) gunzip -c $$lib > $(@D)/$$(basename $$lib .gz) ;; *) cp $$lib $(@D)/ ;; esac; done
	touch $@

# Stages
$(BUILD)/1_synth.v: $(BUILD)/hash/synth $(BUILD)/lib/.done
	@mkdir -p $(BUILD)/reports
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@tail -n 3 $(BUILD)/reports/synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/hash/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@grep '^Floorplan: die' $(LOGS)/floorplan.log

$(BUILD)/2_scan.odb: $(BUILD)/hash/scan
	$(OPENROAD) flow/scan_swap.tcl > $(LOGS)/scan_swap.log 2>&1 || { tail -20 $(LOGS)/scan_swap.log; exit 1; }
	@grep '^Scan: [0-9]' $(LOGS)/scan_swap.log

$(BUILD)/2_pdn.odb: $(BUILD)/hash/pdn
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

$(BUILD)/3_slices.odb: $(BUILD)/hash/slices
	$(OPENROAD) flow/slices.tcl > $(LOGS)/slices.log 2>&1 || { tail -20 $(LOGS)/slices.log; exit 1; }
	@grep '^Slices:' $(LOGS)/slices.log

# Global placement and scan stitch alone, where CI stops. The place stage
# repeats them in its own session instead of reading this database.
$(BUILD)/3_global.odb: $(BUILD)/hash/global
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || { tail -20 $(LOGS)/global_place.log; exit 1; }
	@grep '^Scan: [0-9]' $(LOGS)/global_place.log

$(BUILD)/3_place.odb: $(BUILD)/hash/place
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@grep '^Place:' $(LOGS)/place.log

$(BUILD)/4_cts.odb: $(BUILD)/hash/cts
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@grep '^CTS:' $(LOGS)/cts.log

$(BUILD)/5_route.odb: $(BUILD)/hash/route
	$(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	@grep '^Route:' $(LOGS)/route.log

$(BUILD)/5_eco.odb: $(BUILD)/hash/eco
	$(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }
	@grep '^ECO:' $(LOGS)/eco.log

$(BUILD)/5_post.odb: $(BUILD)/hash/post
	$(OPENROAD) flow/post_route.tcl > $(LOGS)/post_route.log 2>&1 || { tail -20 $(LOGS)/post_route.log; exit 1; }
	@grep '^Post:' $(LOGS)/post_route.log

$(BUILD)/5_repair.odb: $(BUILD)/hash/repair
	$(OPENROAD) flow/post_repair.tcl > $(LOGS)/post_repair.log 2>&1 || { tail -20 $(LOGS)/post_repair.log; exit 1; }
	@grep '^Repair:' $(LOGS)/post_repair.log

$(BUILD)/6_final.gds: $(BUILD)/hash/final
	$(OPENROAD) flow/final.tcl > $(LOGS)/final.log 2>&1 || { tail -20 $(LOGS)/final.log; exit 1; }
	@grep '^Final:' $(LOGS)/final.log

# The block's and the chip constraints are timed in sessions of their own, and
# their tables compared. A failed session or check removes its target, so that
# make runs it again.
$(VIEW_CHIP_SDC): $(VIEWS)/$(TOP)_%.sdc: $(BUILD)/hash/views_%
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CONSTRAINTS=block $(OPENROAD) flow/views_corner.tcl \
	  > $(LOGS)/views_$*.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/views_$*.log; exit 1; }
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CONSTRAINTS=chip $(OPENROAD) flow/views_corner.tcl \
	  > $(LOGS)/views_$*_chip.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/views_$*_chip.log; exit 1; }
	python3 flow/views_compare.py --name '$(word 2,$(subst _, ,$*)) $(word 1,$(subst _, ,$*))' $(VIEW_TABLES)/$(TOP)_$*_block.tsv $(VIEW_TABLES)/$(TOP)_$*_chip.tsv \
	  > $(LOGS)/views_$*_compare.log 2>&1 || { rm -f $@; tail -30 $(LOGS)/views_$*_compare.log; exit 1; }
	@grep -h '^Views:' $(LOGS)/views_$*.log $(LOGS)/views_$*_chip.log $(LOGS)/views_$*_compare.log

$(VIEWS)/$(TOP).lef: $(BUILD)/hash/views
	$(OPENROAD) flow/views.tcl > $(LOGS)/views.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/views.log; exit 1; }
	@grep '^Views:' $(LOGS)/views.log
	python3 scripts/check_lef.py $@ $(BUILD)/6_final.v $(BUILD)/6_final.def > $(LOGS)/check_lef.log 2>&1 || \
	  { rm -f $@; cat $(LOGS)/check_lef.log; exit 1; }
	@tail -n 1 $(LOGS)/check_lef.log

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/2_pdn.odb
slices: $(BUILD)/3_slices.odb
global: $(BUILD)/3_global.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
post: $(BUILD)/5_post.odb
repair: $(BUILD)/5_repair.odb
final: $(BUILD)/6_final.gds
views: $(VIEWS)/$(TOP).lef

# Checks
check-slices: place
	$(OPENROAD) scripts/check_slices.tcl > $(LOGS)/check_slices.log 2>&1 || { tail -20 $(LOGS)/check_slices.log; exit 1; }
	@tail -n 1 $(LOGS)/check_slices.log

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { tail -20 $(LOGS)/check_floorplan.log; exit 1; }
	@tail -n 1 $(LOGS)/check_floorplan.log

# CI's flow: through global placement and the scan stitch, with the same checks
check-slices-global: global
	SLICE_DB=$(BUILD)/3_global.odb $(OPENROAD) scripts/check_slices.tcl > $(LOGS)/check_slices_global.log 2>&1 || { tail -20 $(LOGS)/check_slices_global.log; exit 1; }
	@tail -n 1 $(LOGS)/check_slices_global.log

check-floorplan-global: global
	PLACED_DB=$(BUILD)/3_global.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_global.log 2>&1 || { tail -20 $(LOGS)/check_floorplan_global.log; exit 1; }
	@tail -n 1 $(LOGS)/check_floorplan_global.log

.PHONY: check-slices-global check-floorplan-global
check-spares-global: global
	SPARE_DB=$(BUILD)/3_global.odb $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/check_spares_global.log 2>&1 || { tail -20 $(LOGS)/check_spares_global.log; exit 1; }
	@tail -n 1 $(LOGS)/check_spares_global.log

.PHONY: check-spares-global
ci-flow: global check-slices-global check-floorplan-global check-spares-global

# The same checks on the final layout
check-slices-final: final
	SLICE_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_slices.tcl > $(LOGS)/check_slices_final.log 2>&1 || { tail -20 $(LOGS)/check_slices_final.log; exit 1; }
	@tail -n 1 $(LOGS)/check_slices_final.log

check-spares-final: final
	SPARE_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/check_spares_final.log 2>&1 || { tail -20 $(LOGS)/check_spares_final.log; exit 1; }
	@tail -n 1 $(LOGS)/check_spares_final.log

check-floorplan-final: final
	PLACED_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_final.log 2>&1 || { tail -20 $(LOGS)/check_floorplan_final.log; exit 1; }
	@tail -n 1 $(LOGS)/check_floorplan_final.log

# Worst setup paths by unit, the spread of each unit and register reach on the final layout
.PHONY: unit-report
unit-report: final
	$(OPENROAD) scripts/unit_report.tcl > $(LOGS)/unit_report.log 2>&1 || { tail -20 $(LOGS)/unit_report.log; exit 1; }
	@tail -n 1 $(LOGS)/unit_report.log

# The abstract's check on the real abstract and on damaged copies of it
.PHONY: check-lef-test
check-lef-test: views
	python3 tests/views/check_lef_test.py $(VIEWS)/$(TOP).lef $(BUILD)/6_final.v $(BUILD)/6_final.def

# The spare check on the final layout and on damaged copies of it
.PHONY: check-spares-test
check-spares-test: final
	tests/spares/run.sh $(BUILD)/6_final.odb $(BUILD)/scan_chains.tsv $(BUILD)/spares_test

# Sign-off: every result from the committed files to GDS and views, the
# signoff command in full and the project's own checks
.PHONY: signoff check-slices-final check-spares-final check-floorplan-final
signoff: final views
	THREADS=$(THREADS) BUILD=$(BUILD) scripts/signoff.sh

# Release run: the signoff command under the release bars on the same build.
# It compares its figures with runs/signoff.csv, so it follows a make signoff
# with SIGNOFF_RECORD=--record; the command refuses the two flags together.
.PHONY: release
release: final views
	signoff run signoff/parula_fgu.toml -D build=$(BUILD) -j $(THREADS) --out build/signoff_release --release

clean:
	rm -rf $(BUILD)

# Every landing
.PHONY: ci four-state scan-shift
ci:
	scripts/ci.sh

four-state:
	scripts/four_state_reset.sh rtl build/four_state

scan-shift: place
	scripts/scan_shift.sh $(BUILD)/3_place.v $(BUILD)/scan_chains.tsv build/scan_shift

# Metal-only ECO on the spare cells
# ECO_PATCH is an RTL patch (diff -ru of two trees holding rtl/). The stage
# copies the final database of BUILD, synthesizes the patched RTL, maps the
# difference onto spares and reroutes only the changed nets. Its signoff
# configuration judges equiv and rtl against the patched RTL and freezes the
# base layers.
ECO_PATCH ?=
ECO_DIR ?= build/eco
.PHONY: eco-metal signoff-eco
eco-metal: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.odb: $(ECO_PATCH) $(BUILD)/6_final.odb flow/eco_dump.tcl flow/eco_patch.py flow/eco_metal.tcl flow/eco_layers.py
	@[ -n "$(ECO_PATCH)" ] || { echo "eco-metal: set ECO_PATCH"; exit 1; }
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	cp -r rtl $(ECO_DIR)/rtl && patch -p1 -d $(ECO_DIR) < $(ECO_PATCH) > $(ECO_DIR)/logs/patch.log
	cp $(BUILD)/6_final.odb $(ECO_DIR)/base.odb && cp $(BUILD)/6_final.spef $(ECO_DIR)/base.spef
	cp $(BUILD)/scan_chains.tsv $(ECO_DIR)/base_chains.tsv
	date +%s > $(ECO_DIR)/start
	OUT_DIR=$(ECO_DIR) RTL_FILES="$(ECO_DIR)/rtl/fgu_pkg.sv $$(ls $(ECO_DIR)/rtl/*.sv | grep -v /fgu_pkg.sv)" \
	  yosys -c flow/synth.tcl > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/synth.log; exit 1; }
	ECO_DIR=$(ECO_DIR) ECO_SIDE=old ECO_DB=$(ECO_DIR)/base.odb $(OPENROAD) flow/eco_dump.tcl > $(ECO_DIR)/logs/dump_old.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/dump_old.log; exit 1; }
	ECO_DIR=$(ECO_DIR) ECO_SIDE=new ECO_NETLIST=$(ECO_DIR)/1_synth.v $(OPENROAD) flow/eco_dump.tcl > $(ECO_DIR)/logs/dump_new.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/dump_new.log; exit 1; }
	python3 flow/eco_patch.py --old $(ECO_DIR)/old.tsv --new $(ECO_DIR)/new.tsv --lib-dir $(LIB_DIR) --work $(ECO_DIR) \
	  --patch $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/reports/spares_used.tsv > $(ECO_DIR)/logs/patch_map.log 2>&1 \
	  || { cat $(ECO_DIR)/logs/patch_map.log; exit 1; }
	BUILD_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) $(OPENROAD) flow/eco_metal.tcl > $(ECO_DIR)/logs/eco_metal.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco_metal.log; exit 1; }
	echo "run_time_total_min $$(( ($$(date +%s) - $$(cat $(ECO_DIR)/start)) / 60 ))" >> $(ECO_DIR)/eco_summary.rpt
	openroad -python -exit flow/eco_layers.py $(ECO_DIR)/base.odb $(ECO_DIR)/6_final.odb $(ECO_DIR)/reports/eco_layers.tsv \
	  > $(ECO_DIR)/logs/eco_layers.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_layers.log; exit 1; }
	scripts/scan_shift.sh $(ECO_DIR)/6_final.v $(ECO_DIR)/scan_chains.tsv $(ECO_DIR)/scan_shift > $(ECO_DIR)/logs/scan_shift.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/scan_shift.log; exit 1; }
	@grep -h '^ECO' $(ECO_DIR)/logs/patch_map.log $(ECO_DIR)/logs/eco_metal.log $(ECO_DIR)/logs/eco_layers.log
	@tail -n 1 $(ECO_DIR)/logs/scan_shift.log

# Sign-off of the ECO against its own RTL, with the base layers frozen
signoff-eco: $(ECO_DIR)/6_final.odb
	python3 flow/eco_config.py signoff/parula_fgu.toml design.json $(ECO_DIR)
	signoff run $(ECO_DIR)/eco.toml -j $(THREADS) --only frozen,equiv,rtl,slack --out build/signoff_eco
