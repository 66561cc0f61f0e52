FLOW_BUILD := build/flow
FLOW_THREADS := 8
FLOW_LOGS := $(FLOW_BUILD)/logs

# The platform sets DONT_USE_CELLS itself, so the scan-less DFFHQx4 is added
# on the command line, where it wins.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
  RESULTS_DIR=$(CURDIR)/$(FLOW_BUILD) LOG_DIR=$(CURDIR)/$(FLOW_LOGS) \
  REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(FLOW_BUILD)/objects \
  NUM_CORES=$(FLOW_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)" TMPDIR=/tmp

# Each stage reads the database before it and writes its own, so make
# restarts from the stage whose script or input changed.
RUN_STAGE = @mkdir -p $(FLOW_LOGS) && \
  /usr/bin/time -f "$(1): %e s, %M kB" openroad -no_init -threads $(or $(2),$(FLOW_THREADS)) -exit flow/$(1).tcl \
  > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }; tail -1 $(FLOW_LOGS)/$(1).log

FLOW_COMMON := flow/setup.tcl flow/settings.tcl constraints/pucch_decoder.sdc
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: synth floorplan place cts route final gds views final-checks signoff ci-flow ci-flow-steps early flow-checks ir-estimate bumps floorplan-image placed-image routed-image FORCE

# SYNTHESIS
synth: $(FLOW_BUILD)/1_synth.odb

$(FLOW_BUILD)/1_synth.odb: $(FLOW_RTL) design.json flow/config.mk flow/synth.tcl constraints/pucch_decoder.sdc
	rm -f $(FLOW_BUILD)/1_*
	$(ORFS) synth

# FLOORPLAN
floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.odb flow/floorplan.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,floorplan)

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,macros)

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/2_2_macros.odb flow/pins.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,pins)

$(FLOW_BUILD)/2_4_pdn.odb: $(FLOW_BUILD)/2_3_pins.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,pdn)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_4_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,scan_swap)

# PLACEMENT
place: $(FLOW_BUILD)/3_place.odb

# Global placement runs without timing weights unless FLOW_GPL=timing. On the
# frozen netlist one timing round took over 54 minutes without ending
# (runs/flow-place-frozen.rst), so repair after placement does that work. The
# mode is kept in a file that changes only with the mode, so switching it
# reruns global placement.
FLOW_GPL ?= routability
export FLOW_GPL

$(FLOW_BUILD)/gpl_mode: FORCE
	@mkdir -p $(FLOW_BUILD)
	@echo $(FLOW_GPL) | cmp -s - $@ || echo $(FLOW_GPL) > $@

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/gpl_mode flow/global_place.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,global_place)

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb flow/scan_stitch.tcl flow/scan_common.tcl flow/clusters.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,scan_stitch)

$(FLOW_BUILD)/3_3_repair.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb flow/repair.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,repair)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_3_repair.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,detail_place)

# CLOCK TREE
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb flow/cts.tcl flow/clusters.tcl flow/scan_common.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,cts)

# ROUTING
# Detailed routing takes the most threads. The router's result depends on the
# thread count, so it is pinned here.
ROUTE_THREADS := 12

route: $(FLOW_BUILD)/5_2_route.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,global_route)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,detail_route,$(ROUTE_THREADS))

# FILL AND VIEWS
final: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_2_route.odb flow/finish.tcl $(FLOW_COMMON)
	$(call RUN_STAGE,finish)

# The memories have no layout in the kit, so their cells stay empty in the
# GDS.
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }

# POWER GRID ESTIMATE
# A rough placement with Liberty gives the logic's power, then a session
# without Liberty solves the grid with each cell's share of it.
ir-estimate: $(FLOW_BUILD)/2_4_pdn.odb
	$(call RUN_STAGE,ir_estimate)
	$(call RUN_STAGE,ir_solve)
	@grep -h "Percentage drop\|Net  " $(FLOW_LOGS)/ir_solve.log

# The bump points for sign-off come from the estimate's run.
bumps: ir-estimate
	cp $(FLOW_BUILD)/pucch_decoder.bumps.toml signoff/pucch_decoder.bumps.toml

floorplan-image: $(FLOW_BUILD)/2_floorplan.odb
	IMAGE_INPUT=2_floorplan QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl

# The README's picture. Cells are drawn only at 0.25 um a pixel or finer, so
# the picture is scaled down afterwards.
placed-image: $(FLOW_BUILD)/3_place.odb
	IMAGE_INPUT=3_place QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	convert $(FLOW_BUILD)/3_place.png -resize 50% -colors 32 doc/images/placed.png

routed-image: $(FLOW_BUILD)/6_final.odb
	IMAGE_INPUT=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	convert $(FLOW_BUILD)/6_final.png -resize 50% -colors 32 doc/images/routed.png

# HAND-OFF VIEWS
# Abstract LEF, netlist, pin list, SPEF, a timing model for each corner and
# each mode's SDC with its budgets resolved, with the GDS beside them.
views: $(FLOW_BUILD)/views/pucch_decoder_slow.lib $(FLOW_BUILD)/views/pucch_decoder_fast.lib \
  $(FLOW_BUILD)/views/pucch_decoder_shift.sdc $(FLOW_BUILD)/6_final.gds
	cp $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/views/

VIEWS_STAGE = @mkdir -p $(FLOW_LOGS) && VIEW_CORNER=$(1) VIEW_MODE=$(2) openroad -no_init -threads $(FLOW_THREADS) -exit flow/views.tcl \
  > $(FLOW_LOGS)/views_$(1)_$(2).log 2>&1 || { tail -20 $(FLOW_LOGS)/views_$(1)_$(2).log; exit 1; }

$(FLOW_BUILD)/views/pucch_decoder_%.lib: $(FLOW_BUILD)/6_final.odb flow/views.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call VIEWS_STAGE,$*,func)

# The shift SDC is resolved on the slow corner's SPEF.
$(FLOW_BUILD)/views/pucch_decoder_shift.sdc: $(FLOW_BUILD)/views/pucch_decoder_slow.lib constraints/shift.sdc
	$(call VIEWS_STAGE,slow,shift)

# CHECKS
# The shift SDC is left to sign-off: OpenSTA passes no edge through a clock
# gate whose SE is held at 1, so its registers read as unconstrained here.
CHECK = CHECK_DB=$(1) openroad -no_init -exit scripts/checks/$(2).tcl 2>&1 | grep -E '^(PASS|FAIL|  |Error)'

flow-checks: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/3_2_scan_stitch.odb
	@set -o pipefail; status=0; \
	$(call CHECK,$(FLOW_BUILD)/2_1_floorplan.odb,utilization) || status=1; \
	for check in keepouts pin_sides macro_orientation routing_layers scan_chains slvt_share; do \
	  $(call CHECK,$(FLOW_BUILD)/3_2_scan_stitch.odb,$$check) || status=1; \
	done; \
	for sdc in constraints/pucch_decoder.sdc constraints/func.sdc; do \
	  CHECK_SDC=$$sdc $(call CHECK,$(FLOW_BUILD)/3_2_scan_stitch.odb,constrained) || status=1; \
	done; \
	exit $$status

# The routed design against the same floorplan and scan targets, and the
# cell flavours after repair and the tree.
final-checks: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/6_final.odb
	@set -o pipefail; status=0; \
	$(call CHECK,$(FLOW_BUILD)/2_1_floorplan.odb,utilization) || status=1; \
	for check in keepouts pin_sides macro_orientation routing_layers scan_chains slvt_share; do \
	  $(call CHECK,$(FLOW_BUILD)/6_final.odb,$$check) || status=1; \
	done; \
	exit $$status

early: $(FLOW_BUILD)/3_2_scan_stitch.odb
	signoff run signoff/pucch_decoder.toml --early $(FLOW_BUILD)/3_2_scan_stitch.odb --out build/signoff-early

# Command-line variables reach the inner makes, so CI's placement mode holds
# for the early run and the checks too.
ci-flow:
	$(MAKE) --no-print-directory FLOW_GPL=routability ci-flow-steps

ci-flow-steps: $(FLOW_BUILD)/3_2_scan_stitch.odb
	@status=0; \
	$(MAKE) --no-print-directory early || status=1; \
	$(MAKE) --no-print-directory flow-checks || status=1; \
	exit $$status

# SIGN-OFF
# The whole command on the routed design, then the project's own scripts for
# what it does not measure. Every part runs even when an earlier one fails.
# Three jobs fit in 47 GB: the command itself holds about 25 GB once rtl has
# run, and with four jobs the kernel ended it (runs/flow-pass16.rst).
SIGNOFF_RUN_JOBS ?= 3

signoff: $(FLOW_BUILD)/6_final.gds
	@status=0; \
	signoff run signoff/pucch_decoder.toml -j $(SIGNOFF_RUN_JOBS) --out build/signoff || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory clock-tree || status=1; \
	tests/xcheck/run.sh || status=1; \
	exit $$status
