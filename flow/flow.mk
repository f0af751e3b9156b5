FRL_ROOT      ?= $(CURDIR)
FLOW_BUILD    ?= build/flow
FLOW_CORES    ?= 12
FLOW_PYTHON   ?= $(or $(PYTHON_EXE),python3)
FLOW_STAMPS    = $(FLOW_BUILD)/stamps
FLOW_RESULTS   = $(FLOW_BUILD)/results/asap7/frl_decoder/base
FLOW_LOGS      = $(FLOW_BUILD)/logs/asap7/frl_decoder/base
FLOW_REPORTS   = $(FLOW_BUILD)/reports/asap7/frl_decoder/base
PLACED_ODB     = $(FLOW_RESULTS)/3_place.odb
CTS_ODB        = $(FLOW_RESULTS)/4_cts.odb
ROUTED_ODB     = $(FLOW_RESULTS)/5_route.odb
FINAL_ODB      = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS      = $(FLOW_RESULTS)/6_final.gds

# RTL FILE LIST
RTL_FILES ?= $(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# OUTLINE
# The outline is fixed from the synthesis with TRIG_PATTERNS = 9, with its flops counted as
# the SDFHx1 that they become at the floorplan: 8,263 um2 of cells and 2,294 um2 of macros
# at 52% utilization give a core of 110.754 x 183.33 um. The die adds 1.08 um on three
# sides and a 4 um pin strip on the east side, and stands at 1.6:1.
FLOW_DIE_AREA  ?= 0 0 115.834 185.49
FLOW_CORE_AREA ?= 1.08 1.08 111.834 184.41

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFHx1.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FAST-CORNER MACRO VIEWS
# The macros' typical Liberty stands in both corners. Read a second time under its own
# library name, OpenSTA skips it (STA-1140) and the fast corner loses the macros' checks,
# so the fast corner reads a copy made here under another library name.
MACRO_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FAST_MACRO_LIBS = $(FLOW_BUILD)/macros/fakeregfile_128x64_fast.lib $(FLOW_BUILD)/macros/fakeregfile_64x64_fast.lib

$(FLOW_BUILD)/macros/%_fast.lib: $(MACRO_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed 's/^library *( *$* *)/library($*_fast)/' $< > $@

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FRL_ROOT)/flow/config.mk \
  WORK_HOME=$(FRL_ROOT)/$(FLOW_BUILD) \
  FRL_ROOT=$(FRL_ROOT) \
  FRL_RTL_FILES="$(addprefix $(FRL_ROOT)/,$(RTL_FILES))" \
  FRL_DIE_AREA="$(FLOW_DIE_AREA)" \
  FRL_CORE_AREA="$(FLOW_CORE_AREA)" \
  FRL_FAST_MACRO_LIBS="$(addprefix $(FRL_ROOT)/,$(FAST_MACRO_LIBS))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  NUM_CORES=$(FLOW_CORES)

# STAGE TIMES
# The stages outside ORFS log their elapsed time as ORFS's own do, and stage-times lists
# every stage of both variants.
STAGE_TIME = /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'

stage-times:
	@$(FLOW_PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(FLOW_LOGS) $(FLOW_BUILD)/logs/asap7/frl_decoder/eco | tee $(FLOW_BUILD)/stage_times.txt

# INPUT HASHES
# Each stage reruns when the content of its inputs changes, and so does every later stage.
flow_hash = $(shell (echo '$(2)'; cat $(1)) | sha256sum | cut -c1-16)

SYNTH_INPUTS     = $(RTL_FILES) flow/config.mk
FLOORPLAN_INPUTS = flow/floorplan.mk flow/frl_decoder.sdc constraints/func.sdc flow/pins.tcl flow/scan_flops.tcl flow/macros.tcl flow/pdn.tcl flow/bands.tcl
PLACE_INPUTS     = flow/place.mk flow/regions.tcl flow/release_regions.tcl flow/macro_registers.tcl flow/global_place.tcl flow/detail_place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/port_chain.tcl flow/spares.tcl
CTS_INPUTS       = flow/cts.mk flow/cts_pre.tcl flow/clock_tree.tcl flow/cts_post.tcl flow/hold_fast.tcl flow/scan_enable.tcl flow/frl_decoder.sdc constraints/func.sdc
ROUTE_INPUTS     = flow/route.mk flow/route_pre.tcl flow/grt_repair.tcl flow/scan_enable.tcl flow/libraries.tcl flow/frl_decoder.sdc constraints/func.sdc constraints/shift.sdc

SYNTH_HASH     = $(call flow_hash,$(SYNTH_INPUTS),$(RTL_FILES) $(FLOW_DONT_USE))
FLOORPLAN_HASH = $(call flow_hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH) $(FLOW_DIE_AREA) $(FLOW_CORE_AREA))
PLACE_HASH     = $(call flow_hash,$(PLACE_INPUTS),$(FLOORPLAN_HASH))
CTS_HASH       = $(call flow_hash,$(CTS_INPUTS),$(PLACE_HASH))
ROUTE_HASH     = $(call flow_hash,$(ROUTE_INPUTS),$(CTS_HASH))

.PHONY: flow-synth flow-floorplan flow-place place cts hold-fast route grt-repair final eco views flow-checks early floorplan-check flow-report capture-report flow-report-cts flow-hashes stage-times

flow-synth: $(FAST_MACRO_LIBS)
	@mkdir -p $(FLOW_STAMPS)
	@test -n "$(RTL_FILES)" || { echo "flow-synth: no RTL files in design.json"; exit 1; }
	@if [ "$$(cat $(FLOW_STAMPS)/synth 2>/dev/null)" = "$(SYNTH_HASH)" ] && [ -f $(FLOW_RESULTS)/1_synth.odb ]; then \
	  echo "synth: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/synth $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/place $(FLOW_STAMPS)/cts && \
	  $(ORFS) clean_synth && $(ORFS) synth && echo $(SYNTH_HASH) > $(FLOW_STAMPS)/synth; \
	fi

flow-floorplan: flow-synth
	@if [ "$$(cat $(FLOW_STAMPS)/floorplan 2>/dev/null)" = "$(FLOORPLAN_HASH)" ] && [ -f $(FLOW_RESULTS)/2_floorplan.odb ]; then \
	  echo "floorplan: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/place $(FLOW_STAMPS)/cts && \
	  cp flow/frl_decoder.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth && \
	  $(ORFS) clean_floorplan && $(ORFS) do-floorplan && echo $(FLOORPLAN_HASH) > $(FLOW_STAMPS)/floorplan; \
	fi

place: flow-place flow-checks

flow-place: flow-floorplan
	@if [ "$$(cat $(FLOW_STAMPS)/place 2>/dev/null)" = "$(PLACE_HASH)" ] && [ -f $(PLACED_ODB) ]; then \
	  echo "place: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/place $(FLOW_STAMPS)/cts && \
	  $(ORFS) clean_place && $(ORFS) do-place && echo $(PLACE_HASH) > $(FLOW_STAMPS)/place; \
	fi

cts: flow-place
	@if [ "$$(cat $(FLOW_STAMPS)/cts 2>/dev/null)" = "$(CTS_HASH)" ] && [ -f $(CTS_ODB) ]; then \
	  echo "cts: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/cts && \
	  $(ORFS) clean_cts && $(ORFS) do-cts && $(MAKE) --no-print-directory hold-fast && echo $(CTS_HASH) > $(FLOW_STAMPS)/cts; \
	fi

# Hold again at the fast corner alone, on the tree stage's database (flow/hold_fast.tcl).
hold-fast:
	HOLD_ODB=$(CTS_ODB) HOLD_DONT_USE="$(FLOW_DONT_USE)" FLOW_CORNER=fast \
	  $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/hold_fast.tcl 2>&1 | tee $(FLOW_LOGS)/4_2_hold_fast.log

route: cts
	@if [ "$$(cat $(FLOW_STAMPS)/route 2>/dev/null)" = "$(ROUTE_HASH)" ] && [ -f $(ROUTED_ODB) ]; then \
	  echo "route: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/route $(FLOW_STAMPS)/final && \
	  $(ORFS) clean_route && $(ORFS) do-5_1_grt && $(MAKE) --no-print-directory grt-repair && \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && echo $(ROUTE_HASH) > $(FLOW_STAMPS)/route; \
	fi

# Slew at the slow corner, and hold at the fast corner alone in function and in scan shift,
# repaired again on the global route before detailed routing (flow/grt_repair.tcl).
GRT_ODB = $(FLOW_RESULTS)/5_1_grt.odb
grt-repair:
	GRT_PASS=slew GRT_ODB=$(GRT_ODB) GRT_DONT_USE="$(FLOW_DONT_USE)" \
	  $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/grt_repair.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_grt_slew.log && \
	GRT_PASS=hold GRT_ODB=$(GRT_ODB) GRT_DONT_USE="$(FLOW_DONT_USE)" \
	  $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/grt_repair.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_grt_hold.log && \
	GRT_PASS=shift GRT_ODB=$(GRT_ODB) GRT_DONT_USE="$(FLOW_DONT_USE)" \
	  $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/grt_repair.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_grt_shift.log

# The final stage writes the database, netlist, SPEF and the report, then the GDS.
final: route
	@if [ "$$(cat $(FLOW_STAMPS)/final 2>/dev/null)" = "$(ROUTE_HASH)" ] && [ -f $(FINAL_ODB) ] && [ -f $(FINAL_GDS) ]; then \
	  echo "final: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/final $(FINAL_ODB) $(FINAL_GDS) && \
	  $(ORFS) do-finish && $(ORFS) do-gds && echo $(ROUTE_HASH) > $(FLOW_STAMPS)/final; \
	fi

# ECO
# The routed block repaired on its extracted parasitics (flow/eco.tcl): an edit pass at the
# slow corner, one at the fast corner and a routing pass. The swap stage then takes drivers
# of pins that the new route left near the slew limit to SLVT (flow/eco_swap.tcl, checked at
# FF in a session of its own), and finishes and streams the block as the flow variant eco.
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/frl_decoder/eco
ECO_LOGS    = $(FLOW_BUILD)/logs/asap7/frl_decoder/eco
ECO_ROUTED  = $(ECO_RESULTS)/5_3_eco_routed.odb
ECO_ODB     = $(ECO_RESULTS)/6_final.odb
ECO_GDS     = $(ECO_RESULTS)/6_final.gds
ECO_SPEF    = $(ECO_RESULTS)/6_final.spef
ECO_INPUTS  = flow/eco.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/scan_enable.tcl flow/libraries.tcl flow/frl_decoder.sdc constraints/func.sdc constraints/shift.sdc
ECO_HASH    = $(call flow_hash,$(ECO_INPUTS),$(ROUTE_HASH))
SWAP_INPUTS = flow/eco_swap.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/libraries.tcl flow/frl_decoder.sdc constraints/func.sdc
SWAP_HASH   = $(call flow_hash,$(SWAP_INPUTS),$(ECO_HASH))
ECO_ENV     = ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_THREADS=$(FLOW_CORES)

# ECO TRIAL, NOT PART OF THE FLOW
# An incremental route of the ECO's changed nets that keeps every other wire
# (flow/eco_trial/incremental.tcl), run on the hold-pass database of the build's ECO stage
# (make eco first). On route-8's ECO it did not converge and fails (runs/eco-4.rst).
ECO_TRIAL = $(FLOW_BUILD)/eco_trial
.PHONY: eco-trial
eco-trial:
	@test -f $(ECO_RESULTS)/5_3_eco_hold.odb || { echo "eco-trial: no $(ECO_RESULTS)/5_3_eco_hold.odb, run make eco first"; exit 1; }
	rm -rf $(ECO_TRIAL) && mkdir -p $(ECO_TRIAL) && \
	ACCESS_ODB=$(ECO_RESULTS)/5_3_eco_hold.odb ACCESS_OUT=$(ECO_TRIAL)/access.odb \
	  $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/eco_trial/access.tcl 2>&1 | tee $(ECO_TRIAL)/access.log && \
	INCR_ODB=$(ECO_TRIAL)/access.odb INCR_OUT=$(ECO_TRIAL)/routed.odb INCR_PREFIX=$(ECO_TRIAL)/round ECO_THREADS=$(FLOW_CORES) \
	  $(STAGE_TIME) openroad -exit -no_init -threads 1 flow/eco_trial/incremental.tcl 2>&1 | tee $(ECO_TRIAL)/incremental.log

# The router's own incremental route of the changed nets, started again after each DRT-1231
# (flow/eco_trial/retry.tcl), on the same database; RETRY_ACCESS=1 computes every pin's
# access first (flow/eco_trial/access.tcl) and routes with it. On route-10 with 15 added hold
# buffers it did not finish (runs/eco-5.rst).
ECO_RETRY    = $(FLOW_BUILD)/eco_retry
RETRY_ACCESS = 0
.PHONY: eco-retry
eco-retry:
	@test -f $(ECO_RESULTS)/5_3_eco_hold.odb || { echo "eco-retry: no $(ECO_RESULTS)/5_3_eco_hold.odb, run make eco first"; exit 1; }
	rm -rf $(ECO_RETRY) && mkdir -p $(ECO_RETRY) && \
	if [ "$(RETRY_ACCESS)" = 1 ]; then \
	  ACCESS_ODB=$(ECO_RESULTS)/5_3_eco_hold.odb ACCESS_OUT=$(ECO_RETRY)/access.odb \
	    openroad -exit -no_init -threads $(FLOW_CORES) flow/eco_trial/access.tcl 2>&1 | tee $(ECO_RETRY)/access.log; \
	  input=$(ECO_RETRY)/access.odb; \
	else \
	  input=$(ECO_RESULTS)/5_3_eco_hold.odb; \
	fi && \
	RETRY_ACCESS=$(RETRY_ACCESS) RETRY_ODB=$$input RETRY_OUT=$(ECO_RETRY)/routed.odb RETRY_PREFIX=$(ECO_RETRY)/round ECO_THREADS=$(FLOW_CORES) \
	  $(STAGE_TIME) openroad -exit -no_init -threads 1 flow/eco_trial/retry.tcl 2>&1 | tee $(ECO_RETRY)/retry.log

.PHONY: eco-swap

eco: final
	@if [ "$$(cat $(FLOW_STAMPS)/eco 2>/dev/null)" = "$(ECO_HASH)" ] && [ -f $(ECO_ROUTED) ]; then \
	  echo "eco: inputs unchanged"; \
	else \
	  rm -rf $(FLOW_STAMPS)/eco $(FLOW_STAMPS)/swap $(FLOW_STAMPS)/gds $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS) && \
	  ECO_PASS=setup ECO_ODB=$(FINAL_ODB) ECO_OUT=$(ECO_RESULTS)/5_3_eco_setup.odb $(ECO_ENV) \
	    $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/5_3_eco_setup.log && \
	  ECO_PASS=hold ECO_ODB=$(ECO_RESULTS)/5_3_eco_setup.odb ECO_OUT=$(ECO_RESULTS)/5_3_eco_hold.odb $(ECO_ENV) \
	    $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/5_3_eco_hold.log && \
	  ECO_PASS=shift ECO_ODB=$(ECO_RESULTS)/5_3_eco_hold.odb ECO_OUT=$(ECO_RESULTS)/5_3_eco_shift.odb $(ECO_ENV) \
	    $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/5_3_eco_shift.log && \
	  ECO_PASS=route ECO_ODB=$(ECO_RESULTS)/5_3_eco_shift.odb ECO_OUT=$(ECO_ROUTED) $(ECO_ENV) \
	    $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco_route.log && \
	  test -f $(ECO_ROUTED) && echo $(ECO_HASH) > $(FLOW_STAMPS)/eco; \
	fi

eco-swap: eco
	@if [ "$$(cat $(FLOW_STAMPS)/swap 2>/dev/null)" = "$(SWAP_HASH)" ] && [ -f $(ECO_ODB) ] && [ -f $(ECO_GDS) ]; then \
	  echo "swap: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/swap $(FLOW_STAMPS)/gds $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/6_* && \
	  SWAP_STEP=swap SWAP_ODB=$(ECO_ROUTED) SWAP_OUT=$(ECO_RESULTS)/5_route.odb $(ECO_ENV) \
	    $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/eco_swap.tcl 2>&1 | tee $(ECO_LOGS)/5_5_eco_swap.log && \
	  SWAP_STEP=check SWAP_ODB=$(ECO_RESULTS)/5_route.odb $(ECO_ENV) \
	    $(STAGE_TIME) openroad -exit -no_init -threads $(FLOW_CORES) flow/eco_swap.tcl 2>&1 | tee $(ECO_LOGS)/5_6_eco_swap_check.log && \
	  $(ORFS) FLOW_VARIANT=eco do-finish && $(ORFS) FLOW_VARIANT=eco do-gds && echo $(SWAP_HASH) > $(FLOW_STAMPS)/swap; \
	fi

# GDS WIRE ENDS
# KLayout's DEF reader ends a path at its last point's extension, where OpenDB gives each
# segment its own, so a few wire ends of the database are short in the streamed GDS (10 on M2
# in route-5, none in route-6). flow/gds_wires.py lists every wire shape of the ECO stage's database, and
# flow/gds_stubs.py adds to the streamed GDS's top cell each piece of them that it lacks,
# written as the stage's final GDS.
ECO_MERGED_GDS = $(ECO_RESULTS)/6_1_merged.gds
ECO_WIRES      = $(ECO_RESULTS)/6_final_wires.tsv
GDS_INPUTS     = flow/gds_wires.py flow/wire_shapes.py flow/gds_stubs.py
GDS_HASH       = $(call flow_hash,$(GDS_INPUTS),$(SWAP_HASH))

.PHONY: eco-gds

eco-gds: eco-swap
	@if [ "$$(cat $(FLOW_STAMPS)/gds 2>/dev/null)" = "$(GDS_HASH)" ] && [ -f $(ECO_GDS) ]; then \
	  echo "gds: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/gds && \
	  $(STAGE_TIME) openroad -python -exit -no_init -threads 1 flow/gds_wires.py $(ECO_ODB) $(ECO_WIRES) 2>&1 | tee $(ECO_LOGS)/6_3_gds_wires.log && \
	  $(STAGE_TIME) $(FLOW_PYTHON) flow/gds_stubs.py $(ECO_WIRES) $(ECO_MERGED_GDS) $(ECO_GDS) 2>&1 | tee $(ECO_LOGS)/6_4_gds_stubs.log && \
	  echo $(GDS_HASH) > $(FLOW_STAMPS)/gds; \
	fi

# CI CHECKS
# The placed database is read with each SDC (the flow's, func and shift), in three sessions
# of two threads side by side. A check fails on an unconstrained endpoint, an unclocked
# register pin other than a spare's tied clock, an SDC object that matches nothing, an
# illegal macro placement or an unconnected supply, and a session that fails or ends
# without its verdicts fails too.
FLOW_CHECKS = $(FLOW_BUILD)/checks
CHECK_SDCS  = flow:flow/frl_decoder.sdc func:constraints/func.sdc shift:constraints/shift.sdc

flow-checks: $(FAST_MACRO_LIBS)
	@mkdir -p $(FLOW_CHECKS)
	@for entry in $(CHECK_SDCS); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  ( CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$$sdc CHECK_MODE=$$mode \
	      openroad -exit -no_init -threads 2 flow/ci_checks.tcl > $(FLOW_CHECKS)/$$mode.log 2>&1; \
	    echo $$? > $(FLOW_CHECKS)/$$mode.status ) & \
	done; \
	wait; \
	status=0; \
	for entry in $(CHECK_SDCS); do \
	  mode=$${entry%%:*}; log=$(FLOW_CHECKS)/$$mode.log; \
	  [ "$$(cat $(FLOW_CHECKS)/$$mode.status)" = 0 ] || status=1; \
	  grep -E "^(PASS|FAIL|NOTE) " $$log || { echo "FAIL checks/$$mode: no verdict, see $$log"; status=1; }; \
	  unmatched=$$(grep -E "\[WARNING STA-[0-9]+\] .*'.*' not found" $$log | sort -u || true); \
	  if [ -n "$$unmatched" ]; then \
	    echo "FAIL unmatched/$$mode $$(echo "$$unmatched" | wc -l) SDC objects match nothing"; echo "$$unmatched" | head -5; status=1; \
	  else \
	    echo "PASS unmatched/$$mode every SDC object matches"; \
	  fi; \
	done; \
	exit $$status

early:
	signoff run signoff/frl_decoder.toml --early $(PLACED_ODB) --out build/signoff_early

floorplan-check:
	FLOORPLAN_ODB=$(PLACED_ODB) openroad -exit -no_init scripts/check_floorplan.tcl

flow-report:
	REPORT_ODB=$(PLACED_ODB) openroad -exit -no_init -threads $(FLOW_CORES) flow/report_place.tcl 2>&1 | \
	  grep -v "STA-1111\|STA-1212\|STA-1140" | tee $(FLOW_BUILD)/place_report.txt

# The u_capture_drain flops' output nets with their farthest loads, and the repair buffers
# on them, on the placed database or CAPTURE_ODB.
CAPTURE_ODB ?= $(PLACED_ODB)

capture-report:
	REPORT_ODB=$(CAPTURE_ODB) openroad -exit -no_init scripts/report_capture.tcl

flow-report-cts:
	for corner in slow fast; do \
	  REPORT_ODB=$(CTS_ODB) FLOW_CORNER=$$corner openroad -exit -no_init -threads $(FLOW_CORES) flow/report_cts.tcl 2>&1 | \
	    grep -v "STA-1111\|STA-1212\|STA-1140"; \
	done | tee $(FLOW_BUILD)/cts_report.txt

flow-hashes:
	@echo "synth $(SYNTH_HASH)"
	@echo "floorplan $(FLOORPLAN_HASH)"
	@echo "place $(PLACE_HASH)"
	@echo "cts $(CTS_HASH)"
	@echo "route $(ROUTE_HASH)"

# HAND-OFF VIEWS
# From the final database of the ECO stage: GDS, abstract LEF, netlists with and without
# supply pins, SPEF, standalone SDCs of both modes and a timing model at SS, TT and FF
# (flow/views.tcl). Each corner's model is written in a session of its own, three side by
# side, and the shift SDC in a fourth session after them.
# The kit has one set of extraction rules with a single corner, so the ECO stage's SPEF
# stands for SS, TT and FF alike.
VIEWS_DIR     = build/views
VIEWS_ODB     = $(ECO_ODB)
VIEWS_SPEF    = $(ECO_SPEF)
VIEWS_GDS     = $(ECO_GDS)
VIEWS_THREADS = 2
VIEWS_CORNERS = slow typical fast
VIEWS_FILES   = frl_decoder.gds frl_decoder.lef frl_decoder.v frl_decoder_supply.v frl_decoder.spef \
  frl_decoder_func.sdc frl_decoder_shift.sdc $(foreach corner,$(VIEWS_CORNERS),frl_decoder_$(corner).lib frl_decoder_$(corner)_early.lib)

.PHONY: views-write

views: eco-gds
	@$(MAKE) --no-print-directory views-write

views-write:
	@for file in $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_GDS); do \
	  test -f $$file || { echo "FAIL views: no $$file"; exit 1; }; \
	done
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	@cp $(VIEWS_GDS) $(VIEWS_DIR)/frl_decoder.gds && cp $(VIEWS_SPEF) $(VIEWS_DIR)/frl_decoder.spef
	@for corner in $(VIEWS_CORNERS); do \
	  ( VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) FLOW_CORNER=$$corner \
	      openroad -exit -no_init -threads $(VIEWS_THREADS) flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1; \
	    echo $$? > $(VIEWS_DIR)/$$corner.status ) & \
	done; \
	wait
	@VIEWS_STEP=shift VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) FLOW_CORNER=slow \
	  openroad -exit -no_init -threads $(VIEWS_THREADS) flow/views.tcl > $(VIEWS_DIR)/shift.log 2>&1; \
	echo $$? > $(VIEWS_DIR)/shift.status
	@status=0; \
	for step in $(VIEWS_CORNERS) shift; do \
	  grep -h "^FAIL \|^NOTE " $(VIEWS_DIR)/$$step.log; \
	  [ "$$(cat $(VIEWS_DIR)/$$step.status)" = 0 ] || { echo "FAIL views/$$step: exit status $$(cat $(VIEWS_DIR)/$$step.status), see $(VIEWS_DIR)/$$step.log"; status=1; }; \
	done; \
	for view in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "FAIL views: no $$view"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "PASS views: $(VIEWS_FILES)"; \
	exit $$status
