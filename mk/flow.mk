# Physical flow: platform, synthesis to GDS, views and flow checks

PLATFORM_DIR ?= build/platform/asap7
THREADS ?= 4
OPENROAD ?= openroad -exit -no_init
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

.PHONY: platform check-withdrawn test-check-withdrawn \
	synth-bank floorplan-bank place-bank report-bank cts-bank grt-bank route-bank eco-bank final-bank \
	gds-bank views-bank \
	synth-top floorplan-top place-top report-top cts-top grt-top route-top patch-top eco-top final-top gds-top \
	views ci-flow-bank check-floorplan-bank check-floorplan-bank-scan test-check-floorplan picture

# Each stage depends on a signature of its source files' content (scripts/signature.sh),
# which is rewritten only when that content changes. A fresh checkout therefore reuses a
# build folder whose stages were made from the same sources.
SIG = build/.sig
.PHONY: FORCE
FORCE:

$(SIG)/platform: FORCE
	@scripts/signature.sh $@ scripts/platform.sh

# run-time platform without the withdrawn shape
platform: $(PLATFORM_DIR)/.built

$(PLATFORM_DIR)/.built: $(SIG)/platform
	./scripts/platform.sh $(PLATFORM_DIR)
	touch $@

check-withdrawn:
	./scripts/check_withdrawn.sh

# The check must reject a netlist that names the withdrawn shape.
test-check-withdrawn:
	@if ./scripts/check_withdrawn.sh tests/cases/withdrawn_shape.v; then \
	  echo "test-check-withdrawn: FAIL, the bad netlist passed"; exit 1; \
	else \
	  echo "test-check-withdrawn: PASS, the bad netlist was rejected"; \
	fi

# stages of one block
LIB_TCL = flow/lib/platform.tcl flow/lib/open.tcl flow/lib/checks.tcl
BANK_RTL = rtl/lsu_bank.v $(wildcard rtl/bank_*.v) rtl/lsu_sram_128x64.v rtl/lsu_clock_gate.v rtl/lsu_defs.vh
TOP_RTL = $(wildcard rtl/lsu_*.v) $(wildcard rtl/bank_*.v) rtl/lsu_defs.vh

BLOCK_SOURCES_lsu_bank = $(BANK_RTL)
BLOCK_SOURCES_lsu_top = $(TOP_RTL)

# source signatures of each block's stages
define stage_signatures
$(SIG)/$(1)/synth: FORCE
	@scripts/signature.sh $$@ flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl $$(BLOCK_SOURCES_$(1))
$(SIG)/$(1)/floorplan: FORCE
	@scripts/signature.sh $$@ flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl \
	  flow/$(1)/setup.tcl sdc/$(1).func.sdc sdc/lsu_common.sdc $$(LIB_TCL)
$(SIG)/$(1)/place: FORCE
	@scripts/signature.sh $$@ flow/lib/place.tcl flow/lib/fanout.tcl
$(SIG)/$(1)/report: FORCE
	@scripts/signature.sh $$@ flow/lib/report.tcl
$(SIG)/$(1)/scan: FORCE
	@scripts/signature.sh $$@ flow/lib/scan.tcl
$(SIG)/$(1)/cts: FORCE
	@scripts/signature.sh $$@ flow/lib/cts.tcl flow/lib/summary.tcl flow/$(1)/clock.tcl \
	  $$(wildcard flow/$(1)/tree.tcl)
$(SIG)/$(1)/grt: FORCE
	@scripts/signature.sh $$@ flow/lib/grt.tcl flow/$(1)/route.tcl
$(SIG)/$(1)/route: FORCE
	@scripts/signature.sh $$@ flow/lib/route.tcl flow/$(1)/route.tcl
$(SIG)/$(1)/eco: FORCE
	@scripts/signature.sh $$@ flow/lib/eco.tcl flow/lib/eco_extract.tcl flow/lib/eco_route.tcl flow/lib/eco_retry.tcl \
	  scripts/eco_route.sh flow/lib/names.tcl flow/$(1)/eco.tcl flow/$(1)/route.tcl
$(SIG)/$(1)/patch: FORCE
	@scripts/signature.sh $$@ flow/lib/patch_rect.py
$(SIG)/$(1)/final: FORCE
	@scripts/signature.sh $$@ flow/lib/final.tcl
endef
$(foreach block,lsu_bank lsu_top,$(eval $(call stage_signatures,$(block))))

# A netlist equal to the one before keeps its date, and the signature takes that date, so
# that a change to the shared synthesis script which leaves a block's netlist as it was
# does not rebuild that block's later stages.
build/%/synth.v: $(SIG)/%/synth $(PLATFORM_DIR)/.built
	mkdir -p build/$*/logs
	if [ -f $@ ]; then mv $@ $@.before; fi
	TMPDIR=/tmp BLOCK=$* BUILD_DIR=build/$* $(FLOW_ENV) \
	  yosys -q -l build/$*/logs/1_synth.log -c flow/lib/synth.tcl
	if [ -f $@.before ] && cmp -s $@ $@.before; then \
	  mv $@.before $@; touch -r $@ $(SIG)/$*/synth; echo "synth: $@ unchanged, later stages kept"; \
	else rm -f $@.before; fi
	./scripts/count_cells.sh build/$*/synth.v > build/$*/reports/synth_cells.txt
	cat build/$*/reports/synth_cells.txt

build/%/2_floorplan.odb: build/%/synth.v $(SIG)/%/floorplan
	BLOCK=$* BUILD_DIR=build/$* $(FLOW_ENV) \
	  $(OPENROAD) -log build/$*/logs/2_floorplan.log flow/lib/floorplan.tcl

build/%/3_place.odb: build/%/2_floorplan.odb $(SIG)/%/place
	BLOCK=$* BUILD_DIR=build/$* $(FLOW_ENV) \
	  $(OPENROAD) -log build/$*/logs/3_place.log flow/lib/place.tcl

build/%/reports/3_place_slow.rpt: build/%/3_place.odb $(SIG)/%/report
	BLOCK=$* BUILD_DIR=build/$* STAGE=3_place CORNER=slow $(FLOW_ENV) \
	  $(OPENROAD) -log build/$*/logs/3_place_report.log flow/lib/report.tcl

# Stage databases and the final files are kept, though make sees some as intermediate.
.PRECIOUS: build/%/3_scan.odb build/%/4_cts.odb build/%/5_1_grt.odb build/%/5_route.odb build/%/5_2_eco.odb \
	build/%/5_3_patch.odb \
	build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef

# Clock tree and routing, repaired at the slow and fast corners together. The tree stage
# starts from the stitched database (mk/scan.mk).
REPAIR_ENV = CORNERS="slow fast"

build/%/4_cts.odb: build/%/3_scan.odb $(SIG)/%/cts
	BLOCK=$* BUILD_DIR=build/$* $(REPAIR_ENV) $(FLOW_ENV) \
	  $(OPENROAD) -log build/$*/logs/4_cts.log flow/lib/cts.tcl

build/%/5_1_grt.odb: build/%/4_cts.odb $(SIG)/%/grt
	BLOCK=$* BUILD_DIR=build/$* $(REPAIR_ENV) $(FLOW_ENV) \
	  $(OPENROAD) -log build/$*/logs/5_1_grt.log flow/lib/grt.tcl

build/%/5_route.odb: build/%/5_1_grt.odb $(SIG)/%/route
	BLOCK=$* BUILD_DIR=build/$* $(FLOW_ENV) \
	  $(OPENROAD) -log build/$*/logs/5_route.log flow/lib/route.tcl

# ECO on the routed database (flow/<block>/eco.tcl), with a routing pass over what it
# touched, passed again where the router stops on a broken net (scripts/eco_route.sh)
build/%/5_2_eco.odb: build/%/5_route.odb $(SIG)/%/eco
	BLOCK=$* BUILD_DIR=build/$* $(REPAIR_ENV) $(FLOW_ENV) \
	  scripts/eco_route.sh build/$* $(OPENROAD)

# Rect-only patch of the routed database (flow/lib/patch_rect.py): router patch rectangles
# that stand out of a wide wire by a nanometre or two, which the layer's RECTONLY rule
# marks, are cut back to the wire. The top's final stage reads it when the ECO stage is
# left out (FINAL_INPUT_lsu_top=5_3_patch).
build/%/5_3_patch.odb: build/%/5_route.odb $(SIG)/%/patch
	mkdir -p build/$*/logs
	BUILD_DIR=build/$* PATCH_INPUT=5_route PATCH_OUTPUT=5_3_patch $(FLOW_ENV) \
	  $(OPENROAD) -python flow/lib/patch_rect.py > build/$*/logs/5_3_patch.log 2>&1 \
	  || (tail -5 build/$*/logs/5_3_patch.log; false)
	grep '^patch:' build/$*/logs/5_3_patch.log

# The bank's final stage starts from its routed database: its ECO stage crashed in the
# router on its partly routed database (runs/bank_eco.rst), so its fixes moved into the
# global routing stage. The top's final stage starts from its ECO database, where the last
# repair runs on extracted wires.
FINAL_INPUT_lsu_bank = 5_route
FINAL_INPUT_lsu_top = 5_2_eco

build/lsu_bank/final.odb build/lsu_bank/final.def build/lsu_bank/final.v build/lsu_bank/final.spef: \
		build/lsu_bank/$(FINAL_INPUT_lsu_bank).odb
build/lsu_top/final.odb build/lsu_top/final.def build/lsu_top/final.v build/lsu_top/final.spef: \
		build/lsu_top/$(FINAL_INPUT_lsu_top).odb

build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef: $(SIG)/%/final
	BLOCK=$* BUILD_DIR=build/$* FINAL_INPUT=$(FINAL_INPUT_$*) $(REPAIR_ENV) $(FLOW_ENV) \
	  $(OPENROAD) -log build/$*/logs/6_final.log flow/lib/final.tcl

# GDS: KLayout streams the DEF with the platform's layer map and merges the cell layouts,
# which stay instances. The technology file is written beside the DEF because KLayout
# finds its LEF files relative to the DEF. The SRAM shapes have no layout.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The top places the bank's own GDS and needs the abstracts of its SRAMs and of the bank.
GDS_LEFS_lsu_bank = $(GDS_LEFS)
GDS_CELLS_lsu_bank = $(GDS_CELLS)
GDS_LEFS_lsu_top = $(GDS_LEFS) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x25,$(PLATFORM_DIR)/lef/$(macro).lef) \
	build/lsu_bank/views/lsu_bank.lef
GDS_CELLS_lsu_top = $(GDS_CELLS) build/lsu_bank/final.gds

build/lsu_top/final.gds: build/lsu_bank/final.gds

build/%/final.gds: build/%/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$*/klayout.lyt --lef-files $(GDS_LEFS_$*) --reference-dir build/$*
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/final.def \
	  -rd in_files="$(GDS_CELLS_$*)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=build/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$*/logs/6_gds.log 2>&1 || \
	  { tail -20 build/$*/logs/6_gds.log; rm -f $@; exit 1; }

# Views of the bank for the top, one corner a session, from the routed bank and its SPEF.
# BANK_VIEW_STAGE=3_place gives early views, and whatever the top reads from those is an
# estimate.
BANK_VIEW_STAGE ?= final
$(SIG)/lsu_bank/views: FORCE
	@scripts/signature.sh $@ flow/lib/abstract.tcl sdc/lsu_bank.func.sdc

BANK_VIEW_DEPS = build/lsu_bank/$(BANK_VIEW_STAGE).odb $(SIG)/lsu_bank/views \
	$(if $(filter final,$(BANK_VIEW_STAGE)),build/lsu_bank/final.spef)
BANK_VIEWS = build/lsu_bank/views/lsu_bank.lef build/lsu_bank/views/lsu_bank.sdc \
	$(foreach corner,slow typical fast,build/lsu_bank/views/lsu_bank_$(corner).lib)

build/lsu_bank/views/lsu_bank.lef: $(BANK_VIEW_DEPS)
	BLOCK=lsu_bank BUILD_DIR=build/lsu_bank STAGE=$(BANK_VIEW_STAGE) VIEW=lef $(FLOW_ENV) \
	  $(OPENROAD) -log build/lsu_bank/logs/views_lef.log flow/lib/abstract.tcl

build/lsu_bank/views/lsu_bank.sdc: $(BANK_VIEW_DEPS)
	BLOCK=lsu_bank BUILD_DIR=build/lsu_bank STAGE=$(BANK_VIEW_STAGE) VIEW=sdc $(FLOW_ENV) \
	  $(OPENROAD) -log build/lsu_bank/logs/views_sdc.log flow/lib/abstract.tcl

build/lsu_bank/views/lsu_bank_%.lib: $(BANK_VIEW_DEPS)
	BLOCK=lsu_bank BUILD_DIR=build/lsu_bank STAGE=$(BANK_VIEW_STAGE) CORNER=$* VIEW=lib $(FLOW_ENV) \
	  $(OPENROAD) -log build/lsu_bank/logs/views_$*.log flow/lib/abstract.tcl

build/lsu_top/2_floorplan.odb: $(BANK_VIEWS)

synth-bank: build/lsu_bank/synth.v
floorplan-bank: build/lsu_bank/2_floorplan.odb
place-bank: build/lsu_bank/3_place.odb
report-bank: build/lsu_bank/reports/3_place_slow.rpt
cts-bank: build/lsu_bank/4_cts.odb
grt-bank: build/lsu_bank/5_1_grt.odb
route-bank: build/lsu_bank/5_route.odb
eco-bank: build/lsu_bank/5_2_eco.odb
final-bank: build/lsu_bank/final.odb
gds-bank: build/lsu_bank/final.gds
views-bank: $(BANK_VIEWS)
synth-top: build/lsu_top/synth.v
floorplan-top: build/lsu_top/2_floorplan.odb
place-top: build/lsu_top/3_place.odb
report-top: build/lsu_top/reports/3_place_slow.rpt
cts-top: build/lsu_top/4_cts.odb
grt-top: build/lsu_top/5_1_grt.odb
route-top: build/lsu_top/5_route.odb
patch-top: build/lsu_top/5_3_patch.odb
eco-top: build/lsu_top/5_2_eco.odb
final-top: build/lsu_top/final.odb
gds-top: build/lsu_top/final.gds

# Static SDC of each level, mode and corner, written from the final database with the port
# budgets as plain delays (flow/lib/handoff_sdc.tcl), and its check: it must read on its
# own and give the worst slacks of the project's SDC.
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_SDC = $(foreach block,lsu_bank lsu_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	build/$(block)/handoff/$(block).$(mode).$(corner).sdc)))

define handoff_sdc
build/$(1)/handoff/$(1).$(2).$(3).sdc: build/$(1)/final.odb build/$(1)/final.spef \
		flow/lib/handoff_sdc.tcl flow/lib/handoff_sdc_slack.tcl sdc/$(1).$(2).sdc sdc/lsu_common.sdc
	BLOCK=$(1) BUILD_DIR=build/$(1) MODE=$(2) CORNER=$(3) $$(FLOW_ENV) \
	  $$(OPENROAD) -log build/$(1)/logs/handoff_$(2)_$(3).log flow/lib/handoff_sdc.tcl
endef
$(foreach block,lsu_bank lsu_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(block),$(mode),$(corner))))))

.PHONY: handoff-sdc check-handoff-sdc test-check-handoff-sdc
handoff-sdc: $(HANDOFF_SDC)

check-handoff-sdc: $(HANDOFF_SDC)
	@fails=0; \
	for file in $(HANDOFF_SDC); do \
	  name=$$(basename $$file .sdc); block=$${name%%.*}; rest=$${name#*.}; \
	  BLOCK=$$block BUILD_DIR=build/$$block MODE=$${rest%%.*} CORNER=$${rest#*.} $(FLOW_ENV) \
	    $(OPENROAD) scripts/check_handoff_sdc.tcl > $$file.check.log 2>&1 || fails=$$((fails + 1)); \
	  grep '^check-handoff-sdc' $$file.check.log || { echo "check-handoff-sdc: FAIL, no result for $$file"; fails=$$((fails + 1)); }; \
	done; \
	test $$fails -eq 0

# The check must reject a hand-off SDC that sources another file, and one whose input hold
# budgets are 30 ps short.
test-check-handoff-sdc: build/lsu_bank/handoff/lsu_bank.func.slow.sdc
	{ echo "source sdc/lsu_common.sdc"; cat $<; } > build/lsu_bank/handoff/spoiled_source.sdc
	awk '$$1 == "set_input_delay" && / -min / { $$2 = $$2 - 30 } { print }' $< \
	  > build/lsu_bank/handoff/spoiled_hold.sdc
	@for spoiled in source hold; do \
	  if BLOCK=lsu_bank BUILD_DIR=build/lsu_bank MODE=func CORNER=slow \
	      SDC=build/lsu_bank/handoff/spoiled_$$spoiled.sdc $(FLOW_ENV) \
	      $(OPENROAD) scripts/check_handoff_sdc.tcl | grep '^check-handoff-sdc: FAIL'; then \
	    echo "test-check-handoff-sdc: PASS, the SDC spoiled by $$spoiled was rejected"; \
	  else \
	    echo "test-check-handoff-sdc: FAIL, the SDC spoiled by $$spoiled passed"; exit 1; \
	  fi; \
	done

# Hand-off set for chip integration, gathered in build/handoff: GDS, netlist, SPEF and the
# static SDC of both levels, and the bank's LEF and Liberty views.
HANDOFF = build/handoff
views: $(BANK_VIEWS) $(HANDOFF_SDC) $(foreach block,lsu_bank lsu_top,build/$(block)/final.gds build/$(block)/final.v \
		build/$(block)/final.spef)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BANK_VIEWS) $(HANDOFF_SDC) $(HANDOFF)/
	for block in lsu_bank lsu_top; do \
	  for file in final.gds final.v final.spef; do \
	    cp build/$$block/$$file $(HANDOFF)/$$block.$${file#final.}; \
	  done; \
	done
	ls -l $(HANDOFF)

# CI: the bank through global placement, stopping on an unconstrained endpoint, an SDC
# name that matches nothing, an illegal macro or an unconnected supply
ci-flow-bank: build/lsu_bank/2_floorplan.odb
	BLOCK=lsu_bank BUILD_DIR=build/lsu_bank STOP_AFTER_GLOBAL_PLACE=1 $(FLOW_ENV) \
	  $(OPENROAD) -log build/lsu_bank/logs/3_1_global_place.log flow/lib/place.tcl

# CI: the placed bank and the flow's settings against the floorplan and scan targets
check-floorplan-bank: build/lsu_bank/3_place.odb
	BLOCK=lsu_bank BUILD_DIR=build/lsu_bank DATABASE=build/lsu_bank/3_place.odb $(FLOW_ENV) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# the same on the stitched bank, which also walks every chain
check-floorplan-bank-scan: build/lsu_bank/3_scan.odb
	BLOCK=lsu_bank BUILD_DIR=build/lsu_bank DATABASE=build/lsu_bank/3_scan.odb $(FLOW_ENV) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a bank whose macro is turned and whose core is too large.
test-check-floorplan: build/lsu_bank/3_place.odb
	BLOCK=lsu_bank BUILD_DIR=build/lsu_bank DATABASE=build/lsu_bank/3_place.odb $(FLOW_ENV) \
	  $(OPENROAD) tests/cases/spoil_floorplan.tcl
	@if BLOCK=lsu_bank BUILD_DIR=build/lsu_bank DATABASE=build/lsu_bank/spoiled.odb $(FLOW_ENV) \
	    $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "test-check-floorplan: FAIL, the spoiled bank passed"; exit 1; \
	else \
	  echo "test-check-floorplan: PASS, the spoiled bank was rejected"; \
	fi

# small picture of a stage database: make picture PICTURE_BLOCK=lsu_bank PICTURE_STAGE=3_place
PICTURE_BLOCK ?= lsu_bank
PICTURE_STAGE ?= 3_place
PICTURE = build/$(PICTURE_BLOCK)/reports/$(PICTURE_STAGE)
picture: build/$(PICTURE_BLOCK)/$(PICTURE_STAGE).odb
	DATABASE=$< BOXES=$(PICTURE).boxes $(FLOW_ENV) $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_png.py -rd boxes=$(PICTURE).boxes -rd out=$(PICTURE).png
