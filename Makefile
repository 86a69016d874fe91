# ============================================================================
# Makefile : gismondine_cr build from RTL to GDS
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
WORK        ?= build/gismondine_cr
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
NUM_CORES   ?= 8

STAMPS       = $(WORK)/stamps
RESULTS      = $(WORK)/results/asap7/gismondine_cr/base
LOGS         = $(WORK)/logs/asap7/gismondine_cr/base

# The platform resets DONT_USE_CELLS, so the flop that has no scan twin is
# barred here, on the command line of every stage.
DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS         = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
               FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
               RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"

OPENROAD     = openroad -no_splash -no_init -threads $(NUM_CORES) -exit
STAGE_ENV    = WORK=$(WORK) RESULTS=$(RESULTS) FLOW_HOME=$(FLOW_HOME)

.PHONY: all synth floorplan global_place place cts global_route route eco final views refresh-views \
        compare-views pictures proofs \
        ci-place check-floorplan check-floorplan-fault test signoff clean FORCE
all: final

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs or of an earlier stage's
# inputs changes. Each hash file is rewritten only when its content
# differs, so make's date test follows content. The flow reads only the
# flow constraints, so the sign-off modes' files are no stage input.
FLOW_SDC     = $(addprefix constraints/,flow.sdc clocks.sdc scan_clock.sdc environment.sdc \
               datapath_ports.sdc register_port.sdc resets.sdc crossings.sdc)
SYNTH_IN     = flow/config.mk flow/synth.mk $(RTL_FILES) $(FLOW_SDC)
FLOOR_IN     = flow/floorplan.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
GPLACE_IN    = flow/place.mk flow/scan.tcl flow/spares.tcl flow/post_global_place.tcl flow/clock_roots.tcl
PLACE_IN     = flow/place.mk
CTS_IN       = flow/cts.mk flow/clock.tcl flow/post_cts.tcl
GROUTE_IN    = flow/route.mk flow/pre_global_route.tcl flow/global_route.tcl
ROUTE_IN     = flow/route.mk
ECO_IN       = flow/eco.tcl flow/eco_repair.tcl flow/views.tcl
FINAL_IN     = flow/final.mk flow/final.tcl flow/eco_hold_vt.tcl flow/def_stubs.py

define content_hash
	@mkdir -p $(STAMPS)
	@{ echo "$(DONT_USE) $(2)$(if $(3), $(3))"; cat $(2) $(if $(1),$(STAMPS)/$(1).hash); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call content_hash,,$(SYNTH_IN))
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call content_hash,synth,$(FLOOR_IN))
$(STAMPS)/global_place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call content_hash,floorplan,$(GPLACE_IN))
$(STAMPS)/place.hash: $(STAMPS)/global_place.hash FORCE
	$(call content_hash,global_place,$(PLACE_IN))
$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call content_hash,place,$(CTS_IN))
$(STAMPS)/global_route.hash: $(STAMPS)/cts.hash FORCE
	$(call content_hash,cts,$(GROUTE_IN))
$(STAMPS)/route.hash: $(STAMPS)/global_route.hash FORCE
	$(call content_hash,global_route,$(ROUTE_IN))
$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call content_hash,route,$(ECO_IN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))
$(STAMPS)/final.hash: $(STAMPS)/eco.hash FORCE
	$(call content_hash,eco,$(FINAL_IN))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage keeps its database and a timing report of each mode at each
# corner, one session apiece as in sign-off
define stage_report
	@status=0; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    $(STAGE_ENV) STAGE=$(1) MODE=$$mode CORNER=$$corner openroad -no_splash -no_init -threads 2 -exit \
	      flow/report_timing.tcl > $(WORK)/$(1)_$${mode}_$$corner.log 2>&1 & \
	    eval "job_$${mode}_$$corner=$$!"; \
	  done; \
	done; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    eval "wait \$$job_$${mode}_$$corner" || { echo "report $(1) $$mode $$corner failed"; status=1; }; \
	    grep -E '^(stage|timing|clock) ' $(WORK)/$(1)_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status
endef

synth: $(WORK)/synth.odb
$(WORK)/synth.odb: $(STAMPS)/synth.hash
	mkdir -p $(WORK) && cat $(RTL_FILES) | sha256sum > $(WORK)/rtl.sha256
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_synth.odb $@

floorplan: $(WORK)/floorplan.odb
$(WORK)/floorplan.odb: $(STAMPS)/floorplan.hash | $(WORK)/synth.odb
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

global_place: $(WORK)/global_place.odb
$(WORK)/global_place.odb: $(STAMPS)/global_place.hash | $(WORK)/floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

place: $(WORK)/placed.odb
$(WORK)/placed.odb: $(STAMPS)/place.hash | $(WORK)/global_place.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $@
	$(call stage_report,placed)

cts: $(WORK)/cts.odb
$(WORK)/cts.odb: $(STAMPS)/cts.hash | $(WORK)/placed.odb
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@
	$(call stage_report,cts)

global_route: $(WORK)/global_route.odb
$(WORK)/global_route.odb: $(STAMPS)/global_route.hash | $(WORK)/cts.odb
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

route: $(WORK)/route.odb
$(WORK)/route.odb: $(STAMPS)/route.hash | $(WORK)/global_route.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# Timing repair on the routed database, hold at the fast corner and then
# setup at the slow one; the finishing stage reads its result. The router
# gives the same result only at the same thread count, so the stage keeps
# its own.
ECO_OPENROAD = openroad -no_splash -no_init -threads 4 -exit

# Extra hold margin in ps for a demonstration of repair by new cells; the
# release build keeps 0, where threshold-voltage swaps close hold alone
ECO_HOLD_MARGIN ?= 0

eco: $(WORK)/eco.odb
$(WORK)/eco.odb: $(STAMPS)/eco.hash | $(WORK)/route.odb
	cp $(WORK)/route.odb $(WORK)/eco_open.odb
	for corner in fast slow; do \
	  $(STAGE_ENV) CORNER=$$corner EXTRACT=1 DONT_USE="$(DONT_USE)" $(ECO_OPENROAD) flow/eco.tcl \
	    > $(WORK)/eco_extract_$$corner.log 2>&1 || { tail -20 $(WORK)/eco_extract_$$corner.log; exit 1; }; \
	  $(STAGE_ENV) CORNER=$$corner DONT_USE="$(DONT_USE)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_OPENROAD) flow/eco.tcl \
	    > $(WORK)/eco_$$corner.log 2>&1 || { tail -20 $(WORK)/eco_$$corner.log; exit 1; }; \
	  grep -E '^eco |FLW-096' $(WORK)/eco_$$corner.log; \
	done
	mv $(WORK)/eco_open.odb $@
	cp $@ $(RESULTS)/5_route.odb

# Routed wires of every net that the ECO left alone, before and after it.
# No prerequisite: a make here without the build's ECO_HOLD_MARGIN would
# rerun the ECO stage.
.PHONY: compare-wires compare-wires-fault eco-picture
compare-wires:
	ODB=$(WORK)/route.odb DEF=$(WORK)/route.def $(OPENROAD) scripts/write_def.tcl > $(WORK)/compare_wires.log 2>&1
	ODB=$(WORK)/eco.odb DEF=$(WORK)/eco.def $(OPENROAD) scripts/write_def.tcl >> $(WORK)/compare_wires.log 2>&1
	python3 scripts/compare_wires.py $(WORK)/route.def $(WORK)/eco.def

# The comparison must fail on a copy with one untouched net's segment moved
compare-wires-fault:
	python3 tests/cases/wire_fault.py $(WORK)/route.def $(WORK)/eco.def $(WORK)/wire_fault.def > $(WORK)/wire_fault.log
	! python3 scripts/compare_wires.py $(WORK)/route.def $(WORK)/wire_fault.def >> $(WORK)/wire_fault.log
	cat $(WORK)/wire_fault.log
	grep -qF "MOVED: $$(sed -n 's/^shifted: //p' $(WORK)/wire_fault.log):" $(WORK)/wire_fault.log

# The ECO's new cells and rerouted nets, from the DEFs of compare-wires
ECO_PICTURE ?= runs/11/eco_demo.png
eco-picture:
	$(PYTHON_EXE) scripts/eco_picture.py $(WORK)/route.def $(WORK)/eco.def $(ECO_PICTURE)

final: $(WORK)/final.odb
$(WORK)/final.odb: $(STAMPS)/final.hash | $(WORK)/eco.odb
	$(ORFS) do-finish
	$(STAGE_ENV) $(OPENROAD) flow/eco_hold_vt.tcl > $(WORK)/eco_hold_vt.log 2>&1 || { tail -20 $(WORK)/eco_hold_vt.log; exit 1; }
	grep -E 'FLW-097' $(WORK)/eco_hold_vt.log
	python3 flow/def_stubs.py $(RESULTS)/6_final.def
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.odb $@
	$(call stage_report,final)

# Hand-off views: GDS, abstract LEF and netlist, then parasitics and a timing
# view per corner and the constraints per mode, each in a session of its own
VIEWS        = $(WORK)/views
views: $(WORK)/final.odb
	mkdir -p $(VIEWS)
	@status=0; \
	for job in "VIEW=layout" "VIEW=lib CORNER=slow" "VIEW=lib CORNER=fast" \
	           "VIEW=sdc MODE=func" "VIEW=sdc MODE=shift" "VIEW=sdc MODE=capture"; do \
	  name=$$(echo $$job | tr ' =' '__'); \
	  env $$job VIEWS=$(VIEWS) $(STAGE_ENV) openroad -no_splash -no_init -threads 2 -exit \
	    flow/handoff.tcl > $(VIEWS)/$$name.log 2>&1 & \
	  eval "pid_$$name=$$!"; \
	done; \
	for job in "VIEW=layout" "VIEW=lib CORNER=slow" "VIEW=lib CORNER=fast" \
	           "VIEW=sdc MODE=func" "VIEW=sdc MODE=shift" "VIEW=sdc MODE=capture"; do \
	  name=$$(echo $$job | tr ' =' '__'); \
	  eval "wait \$$pid_$$name" || { echo "views: $$job failed, log $(VIEWS)/$$name.log"; status=1; }; \
	done; \
	ls -l $(VIEWS) | grep -v '\.log$$'; exit $$status

# The views that sign-off compares with a fresh build are committed under
# views/. This copies them from the last make views.
COMMITTED_VIEWS = gismondine_cr.lef gismondine_cr_slow.lib gismondine_cr_fast.lib \
                  gismondine_cr_slow_early.lib gismondine_cr_fast_early.lib \
                  gismondine_cr_func.sdc gismondine_cr_shift.sdc gismondine_cr_capture.sdc
refresh-views:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(VIEWS)/$$file || { echo "refresh-views: $(VIEWS)/$$file is missing, run make views"; exit 1; }; \
	done
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# Each corner's late and early timing views beside the routed block's own
# timing
compare-views:
	@status=0; \
	for corner in slow fast; do \
	  for view in "max " "min _early"; do \
	    set -- $$view; \
	    ODB=$(WORK)/final.odb SPEF=$(VIEWS)/gismondine_cr_$$corner.spef LIB=$(VIEWS)/gismondine_cr_$$corner$$2.lib \
	      CORNER=$$corner DELAY=$$1 $(STAGE_ENV) openroad -no_splash -no_init -threads 2 -exit \
	      scripts/compare_views.tcl > $(VIEWS)/compare_$$corner$$2.log 2>&1 || status=1; \
	    grep -E '^(FAIL|compare_views|COMPARE)' $(VIEWS)/compare_$$corner$$2.log; \
	  done; \
	done; \
	exit $$status

# Layout pictures of the placed and, once they exist, the routed design, its
# units, its global-route congestion and sign-off's drop per rail. Heat maps
# fill only under the GUI, so the congestion map comes from a session of its
# own on the global-route database. A session with the GUI exits 0 even on
# failure, so the map itself is tested.
PYTHON_EXE  ?= python3
pictures: $(WORK)/placed.odb
	mkdir -p runs
	ODB=$(WORK)/placed.odb DEF=$(WORK)/placed.def $(OPENROAD) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(WORK)/placed.def runs/placed.png
	$(PYTHON_EXE) scripts/spare_picture.py $(WORK)/placed.def runs/spares.png
	if [ -f $(WORK)/final.odb ]; then \
	  $(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/6_final.def runs/routed.png --routed && \
	  $(PYTHON_EXE) scripts/unit_picture.py $(RESULTS)/6_final.def runs/units.png; fi
	if [ -f $(WORK)/global_route.odb ]; then \
	  rm -f $(WORK)/congestion.csv; \
	  ODB=$(WORK)/global_route.odb CSV=$(WORK)/congestion.csv FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -no_init -threads $(NUM_CORES) scripts/congestion_map.tcl > $(WORK)/congestion_map.log 2>&1; \
	  test -s $(WORK)/congestion.csv || { tail -20 $(WORK)/congestion_map.log; exit 1; }; \
	  $(PYTHON_EXE) scripts/congestion_picture.py $(WORK)/congestion.csv $(WORK)/placed.def runs/congestion.png; fi
	for rail in VDD VSS; do \
	  if [ -f $(SIGNOFF_OUT)/ir/$$rail.voltage.csv ]; then \
	    $(PYTHON_EXE) scripts/ir_map.py $(SIGNOFF_OUT)/ir/$$rail.voltage.csv runs/ir_$$rail.png $$rail || exit 1; fi; \
	done

# Mutant proofs and their control runs, in build/proofs. PROOFS_LONG=1 adds
# the 14-minute control of lane_gate_open.
proofs:
	scripts/proofs.sh

# ----------------------------------------------------------------------------
# CI gate: synthesis through global placement
# ----------------------------------------------------------------------------
# Fails on an unconstrained endpoint or an SDC name that matches nothing in
# any mode, and on an illegal macro or an unconnected supply.
ci-place: $(WORK)/global_place.odb
	@status=0; \
	for mode in flow func shift capture; do \
	  MODE=$$mode ODB=$(WORK)/global_place.odb $(STAGE_ENV) openroad -no_splash -no_init -threads 2 -exit \
	    scripts/check_placed.tcl > $(WORK)/check_$$mode.out 2>&1 & \
	  eval "job_$$mode=$$!"; \
	done; \
	for mode in flow func shift capture; do \
	  eval "wait \$$job_$$mode" || { echo "ci-place: $$mode failed, log $(WORK)/check_$$mode.out"; status=1; }; \
	  grep -E "^(FAIL|check_placed|exempt)" $(WORK)/check_$$mode.out | sed "s/^/$$mode: /"; \
	done; \
	exit $$status

ODB ?= $(WORK)/placed.odb
check-floorplan:
	ODB=$(ODB) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on a damaged copy of the database
check-floorplan-fault:
	ODB=$(ODB) FAULTY=$(WORK)/floorplan_fault.odb $(OPENROAD) tests/cases/floorplan_fault.tcl
	! $(MAKE) --no-print-directory check-floorplan ODB=$(WORK)/floorplan_fault.odb > $(WORK)/floorplan_fault.log 2>&1
	cat $(WORK)/floorplan_fault.log
	grep -q '^FAIL: ' $(WORK)/floorplan_fault.log

# ----------------------------------------------------------------------------
# Test: what CI runs
# ----------------------------------------------------------------------------
# scripts/test.sh runs every step, prints its verdict and ends with the count.
test:
	WORK=$(WORK) MAKE="$(MAKE)" scripts/test.sh

# ----------------------------------------------------------------------------
# Sign-off: every stage from the committed files, then signoff and own checks
# ----------------------------------------------------------------------------
# The run renews the figures in runs/signoff.csv, which a release commits.
SIGNOFF_OUT  = build/signoff/full
signoff: final views
	-signoff run signoff/gismondine_cr.toml --record --out $(SIGNOFF_OUT) -j 12 | tee build/signoff_run.log
	$(STAGE_ENV) scripts/signoff_checks.sh
	tail -n 1 build/signoff_run.log | grep -q '^SIGNOFF PASS'

clean:
	rm -rf $(WORK)

FORCE:
