SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
CONFIG := signoff/frl_decoder.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci function faults xcheck bench mutants coverage lock-rate picture signoff release own-checks spare-check scan-check scan-shift port-slew-check scan-en-check clean

all: function xcheck place early floorplan-check scan-check faults signoff

# FUNCTION

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# No control output is unknown after reset, in a four-state simulation of the RTL.
xcheck:
	bash scripts/xcheck.sh

# Each fault of signoff/frl_decoder.toml needs the placed database.
faults:
	signoff run $(CONFIG) --only faults --out $(SIGNOFF_OUT)/faults

coverage:
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Lock and false-lock sweep of the deskew and framer over valid rate, lane phases, leading lane
# and start-group damage, on the RTL; outside all, ci and the bench. About three minutes on four
# processes. LOCK_RATE_FLAGS takes the script's settings, for example -count 10 -rates "63 75".
LOCK_RATE_FLAGS ?=

lock-rate:
	tclsh tests/lock_rate/sweep.tcl $(LOCK_RATE_FLAGS)

# FLOW

-include flow/flow.mk

# LAYOUT PICTURE
# doc/layout.png is made by this rule from the placed database (or PICTURE_ODB); with
# PICTURE_ROUTING=1 the signal routing is drawn as well.

PICTURE_ODB ?= $(PLACED_ODB)
PICTURE_PNG ?= doc/layout.png
PICTURE_ROUTING ?= 0

picture:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DEF=build/picture/layout.def openroad -exit -no_init scripts/write_def.tcl
	PICTURE_DEF=build/picture/layout.def PICTURE_PNG=$(PICTURE_PNG) PICTURE_ROUTING=$(PICTURE_ROUTING) klayout -zz -r scripts/layout_picture.py

# SCAN
# The chains are stitched at the end of placement, so both run on the placed database.

scan-check:
	SCAN_ODB=$(PLACED_ODB) openroad -exit -no_init scripts/check_scan.tcl

scan-shift:
	SCAN_ODB=$(PLACED_ODB) bash scripts/scan_shift.sh

# CI
# The function checks and the four-state check run beside the flow through placement; the
# checks of the placed database then run side by side. Each part's log is printed whole
# when it ends, and any part failing fails the target. The faults that need the clock tree
# or the routed block run with the sign-off run instead.
CI_DIR = build/ci

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@( $(MAKE) --no-print-directory function > $(CI_DIR)/function.log 2>&1; echo $$? > $(CI_DIR)/function.status ) & \
	( $(MAKE) --no-print-directory xcheck > $(CI_DIR)/xcheck.log 2>&1; echo $$? > $(CI_DIR)/xcheck.status ) & \
	( $(MAKE) --no-print-directory place > $(CI_DIR)/place.log 2>&1; echo $$? > $(CI_DIR)/place.status ); \
	if [ "$$(cat $(CI_DIR)/place.status)" = 0 ]; then \
	  for part in early floorplan-check scan-check faults; do \
	    ( $(MAKE) --no-print-directory $$part > $(CI_DIR)/$$part.log 2>&1; echo $$? > $(CI_DIR)/$$part.status ) & \
	  done; \
	fi; \
	wait; \
	status=0; \
	for part in function xcheck place early floorplan-check scan-check faults; do \
	  echo "== $$part"; \
	  if [ -f $(CI_DIR)/$$part.log ]; then cat $(CI_DIR)/$$part.log; fi; \
	  if [ "$$(cat $(CI_DIR)/$$part.status 2>/dev/null)" != 0 ]; then echo "FAIL ci/$$part: exit status $$(cat $(CI_DIR)/$$part.status 2>/dev/null || echo none)"; status=1; fi; \
	done; \
	exit $$status

# SIGN-OFF
# The whole run of the command on the ECO stage's final database and GDS, then the
# project's own checks of what the command does not measure. Any failing fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. The faults that need the clock tree or the
# routed block run only with --release, which the command refuses with --only, so they
# run in make release: the release bars and every fault. A release compares its figures
# with runs/signoff.csv and the command refuses --record there, so the record comes from
# make signoff first.
SIGNOFF_FLAGS ?=

signoff: views
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

release: views
	@status=0; \
	signoff run $(CONFIG) --release --out $(SIGNOFF_OUT)/release || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# OWN CHECKS
# On the final database of the ECO stage with its extracted parasitics: the floorplan and cell targets, the
# M7 reserve, the chains and a shift through them, the clock trees in both modes at both
# corners and at typical (where the clock slew limit is stated), the crossing report of the three related clocks, the timing
# models against the block, the four-state reset check, the spares against their map on the tree,
# routed and hand-off databases, the placement digest against the release's, the scan_en
# tree, and the slew at every output port. Sessions of two threads run side by side; every log must end in its verdicts.
OWN_DIR  = build/own
OWN_ODB  = $(ECO_ODB)
OWN_SPEF = $(ECO_SPEF)

own-checks:
	@rm -rf $(OWN_DIR) && mkdir -p $(OWN_DIR)
	@test -f $(OWN_ODB) || { echo "FAIL own-checks: no database $(OWN_ODB)"; exit 1; }
	@FLOORPLAN_ODB=$(OWN_ODB) openroad -exit -no_init scripts/check_floorplan.tcl > $(OWN_DIR)/floorplan.log 2>&1; echo $$? > $(OWN_DIR)/floorplan.status & \
	CELLS_ODB=$(OWN_ODB) openroad -exit -no_init scripts/check_cells.tcl > $(OWN_DIR)/cells.log 2>&1; echo $$? > $(OWN_DIR)/cells.status & \
	ROUTED_ODB=$(OWN_ODB) openroad -exit -no_init scripts/check_routed.tcl > $(OWN_DIR)/routed.log 2>&1; echo $$? > $(OWN_DIR)/routed.status & \
	SCAN_ODB=$(OWN_ODB) openroad -exit -no_init scripts/check_scan.tcl > $(OWN_DIR)/scan.log 2>&1; echo $$? > $(OWN_DIR)/scan.status & \
	SCAN_ODB=$(OWN_ODB) bash scripts/scan_shift.sh > $(OWN_DIR)/shift.log 2>&1; echo $$? > $(OWN_DIR)/shift.status & \
	bash scripts/xcheck.sh > $(OWN_DIR)/xcheck.log 2>&1; echo $$? > $(OWN_DIR)/xcheck.status & \
	$(MAKE) --no-print-directory spare-check > $(OWN_DIR)/spares.log 2>&1; echo $$? > $(OWN_DIR)/spares.status & \
	$(MAKE) --no-print-directory digest-check > $(OWN_DIR)/digest.log 2>&1; echo $$? > $(OWN_DIR)/digest.status & \
	$(MAKE) --no-print-directory scan-en-check > $(OWN_DIR)/scan_en.log 2>&1; echo $$? > $(OWN_DIR)/scan_en.status & \
	wait
	@for corner in slow fast typical; do \
	  for mode in func shift; do \
	    ( CLOCK_ODB=$(OWN_ODB) CLOCK_SPEF=$(OWN_SPEF) FLOW_CORNER=$$corner CLOCK_MODE=$$mode \
	        openroad -exit -no_init -threads 2 scripts/clock_report.tcl > $(OWN_DIR)/clock_$${mode}_$$corner.log 2>&1; \
	      echo $$? > $(OWN_DIR)/clock_$${mode}_$$corner.status ) & \
	  done; \
	done; \
	for corner in slow fast; do \
	  ( CLOCK_ODB=$(OWN_ODB) CLOCK_SPEF=$(OWN_SPEF) FLOW_CORNER=$$corner CROSSING_TSV=$(OWN_DIR)/crossing_$$corner.tsv \
	      openroad -exit -no_init -threads 2 scripts/crossing_report.tcl > $(OWN_DIR)/crossing_$$corner.log 2>&1; \
	    echo $$? > $(OWN_DIR)/crossing_$$corner.status ) & \
	done; \
	wait
	@CROSSING_RST=$(OWN_DIR)/crossing_report.rst CROSSING_SLOW_TSV=$(OWN_DIR)/crossing_slow.tsv CROSSING_FAST_TSV=$(OWN_DIR)/crossing_fast.tsv \
	  openroad -exit -no_init scripts/crossing_report.tcl > $(OWN_DIR)/crossing_merge.log 2>&1; echo $$? > $(OWN_DIR)/crossing_merge.status
	@$(MAKE) --no-print-directory port-slew-check > $(OWN_DIR)/port_slew.log 2>&1; echo $$? > $(OWN_DIR)/port_slew.status
	@$(MAKE) --no-print-directory abstract-check ABSTRACT_DIR=$(OWN_DIR)/abstract ABSTRACT_ODB=$(OWN_ODB) ABSTRACT_SPEF=$(OWN_SPEF) > $(OWN_DIR)/abstract.log 2>&1; echo $$? > $(OWN_DIR)/abstract.status
	@status=0; \
	for log in $(OWN_DIR)/*.log; do \
	  name=$$(basename $$log .log); \
	  grep -hE "^(PASS|FAIL) |^(SCAN|XCHECK) (PASS|FAIL)" $$log || { echo "FAIL $$name: no verdict, see $$log"; status=1; }; \
	  [ "$$(cat $(OWN_DIR)/$$name.status 2>/dev/null)" = 0 ] || { echo "FAIL $$name: exit status $$(cat $(OWN_DIR)/$$name.status 2>/dev/null), see $$log"; status=1; }; \
	done; \
	exit $$status

# PORT SLEW
# The slew at every output port, which sign-off does not judge, against Liberty's 320 ps
# max_transition, on the ECO stage's database with its SPEF at SS, TT and FF in both modes
# (scripts/check_port_slew.tcl): six sessions of two threads side by side, each of which
# must end in its verdict.
PORT_DIR  = build/own/port_slew
PORT_ODB  = $(ECO_ODB)
PORT_SPEF = $(ECO_SPEF)

port-slew-check:
	@rm -rf $(PORT_DIR) && mkdir -p $(PORT_DIR)
	@for corner in slow typical fast; do \
	  for mode in func shift; do \
	    ( PORT_ODB=$(PORT_ODB) PORT_SPEF=$(PORT_SPEF) FLOW_CORNER=$$corner PORT_MODE=$$mode \
	        openroad -exit -no_init -threads 2 scripts/check_port_slew.tcl > $(PORT_DIR)/$${mode}_$$corner.log 2>&1; \
	      echo $$? > $(PORT_DIR)/$${mode}_$$corner.status ) & \
	  done; \
	done; \
	wait
	@status=0; \
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    log=$(PORT_DIR)/$${mode}_$$corner.log; \
	    grep -hE "^worst |^(PASS|FAIL) " $$log; \
	    grep -qE "^(PASS|FAIL) port-slew/$$mode/$$corner " $$log || { echo "FAIL port-slew/$$mode/$$corner: no verdict, see $$log"; status=1; }; \
	    [ "$$(cat $(PORT_DIR)/$${mode}_$$corner.status 2>/dev/null)" = 0 ] || { echo "FAIL port-slew/$$mode/$$corner: exit status $$(cat $(PORT_DIR)/$${mode}_$$corner.status 2>/dev/null), see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# SCAN ENABLE TREE
# The scan_en network of the ECO stage's database with its SPEF at SS (scripts/check_scan_en.tcl):
# no repeaters in series at the port, every scan flop's SE pin reached, no pin of the tree over
# 320 ps; the depth from the port to each SE pin is noted.
SCAN_EN_ODB  = $(ECO_ODB)
SCAN_EN_SPEF = $(ECO_SPEF)

scan-en-check:
	@mkdir -p build/scan_en
	@SCAN_EN_ODB=$(SCAN_EN_ODB) SCAN_EN_SPEF=$(SCAN_EN_SPEF) openroad -exit -no_init -threads 2 scripts/check_scan_en.tcl > build/scan_en/scan_en.log 2>&1; \
	status=$$?; \
	grep -hE "^(PASS|FAIL|NOTE) |^SCAN EN CHECK" build/scan_en/scan_en.log; \
	grep -qE "^SCAN EN CHECK (PASS|FAIL)" build/scan_en/scan_en.log || { echo "FAIL scan_en: no verdict, see build/scan_en/scan_en.log"; status=1; }; \
	exit $$status

clean:
	rm -rf build/flow build/signoff

.PHONY: views-copy abstract-check crossing-report

# COMMITTED VIEWS
# The abstract and the late and early timing models of each corner are kept in views/,
# copied from the built views. The model writer writes no date or path, and the copy fails
# if one appears.
COMMITTED_VIEWS_DIR = views
COMMITTED_VIEWS = frl_decoder.lef frl_decoder_slow.lib frl_decoder_typical.lib frl_decoder_fast.lib \
  frl_decoder_slow_early.lib frl_decoder_typical_early.lib frl_decoder_fast_early.lib

views-copy:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "FAIL views-copy: no $(VIEWS_DIR)/$$file"; exit 1; }; \
	  if grep -nE '(^|[ "(])/[A-Za-z]|[0-9]{4}-[0-9]{2}-[0-9]{2}|[0-9]{2}:[0-9]{2}:[0-9]{2}' $(VIEWS_DIR)/$$file | head -3 | grep .; then \
	    echo "FAIL views-copy: $(VIEWS_DIR)/$$file holds a path or a date"; exit 1; \
	  fi; \
	done
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEWS_DIR)/

# ABSTRACT CHECK
# Slack at every budgeted port at SS, TT and FF, from each corner's late and early timing
# models of the built views in a top-level session (read with -max and -min) and from the
# ECO stage's database with its SPEF, both at nominal; a
# port that differs by more than 5 ps or lacks a figure fails (scripts/check_abstract.tcl).
# The block's derated minus nominal slack is noted per class of port. An item left out of
# ABSTRACT_ITEMS is still printed, as a note, and does not set the exit status.
ABSTRACT_DIR     = build/own/abstract
ABSTRACT_ODB     = $(ECO_ODB)
ABSTRACT_SPEF    = $(ECO_SPEF)
ABSTRACT_CORNERS = slow typical fast
ABSTRACT_ITEMS   = figures slack

abstract-check:
	@rm -rf $(ABSTRACT_DIR) && mkdir -p $(ABSTRACT_DIR)
	@for corner in $(ABSTRACT_CORNERS); do \
	  ( ABSTRACT_ROLE=block FLOW_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT_DIR) ABSTRACT_ODB=$(ABSTRACT_ODB) ABSTRACT_SPEF=$(ABSTRACT_SPEF) \
	      openroad -exit -no_init -threads 2 scripts/check_abstract.tcl > $(ABSTRACT_DIR)/block_$$corner.log 2>&1; \
	    echo $$? > $(ABSTRACT_DIR)/block_$$corner.status ) & \
	done; \
	wait
	@status=0; \
	for corner in $(ABSTRACT_CORNERS); do \
	  if [ "$$(cat $(ABSTRACT_DIR)/block_$$corner.status)" != 0 ]; then \
	    grep -h "^FAIL " $(ABSTRACT_DIR)/block_$$corner.log; \
	    echo "FAIL abstract/$$corner/block: exit status $$(cat $(ABSTRACT_DIR)/block_$$corner.status), see $(ABSTRACT_DIR)/block_$$corner.log"; \
	    status=1; continue; \
	  fi; \
	  ABSTRACT_ROLE=model FLOW_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT_DIR) ABSTRACT_LIB=$(VIEWS_DIR)/frl_decoder_$$corner.lib \
	    ABSTRACT_EARLY_LIB=$(VIEWS_DIR)/frl_decoder_$${corner}_early.lib ABSTRACT_ITEMS="$(ABSTRACT_ITEMS)" sta -no_init -exit scripts/check_abstract.tcl > $(ABSTRACT_DIR)/model_$$corner.log 2>&1 || status=1; \
	  grep -hE "^(PASS|FAIL|NOTE) |^worst |^ABSTRACT CHECK" $(ABSTRACT_DIR)/model_$$corner.log || \
	    { echo "FAIL abstract/$$corner/model: no verdict, see $(ABSTRACT_DIR)/model_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# CROSSING REPORT
# doc/crossing_report.rst is the own checks' crossing report, merged from the tables of SS and
# FF by scripts/crossing_report.tcl. The merge fails on an endpoint seen at one corner only;
# this rule also fails on an endpoint line that lacks a slack at either corner, or a skew
# where a register launches.
CROSSING_DOC = doc/crossing_report.rst

crossing-report:
	@for corner in slow fast; do \
	  test -s $(OWN_DIR)/crossing_$$corner.tsv || { echo "FAIL crossing-report: no $(OWN_DIR)/crossing_$$corner.tsv, run make own-checks"; exit 1; }; \
	done
	CROSSING_RST=$(CROSSING_DOC) CROSSING_SLOW_TSV=$(OWN_DIR)/crossing_slow.tsv CROSSING_FAST_TSV=$(OWN_DIR)/crossing_fast.tsv \
	  openroad -exit -no_init scripts/crossing_report.tcl
	@awk -F'\t' 'NF > 1 && $$1 !~ /direction/ { rows++; for (column = 6; column <= 11; column++) if ($$column !~ /^-?[0-9.]+$$/ && (column <= 9 || $$3 != "port")) { print "FAIL crossing-report: no figure in column " column ": " $$0; bad++ } } \
	  END { if (!rows) { print "FAIL crossing-report: no endpoint lines"; exit 1 } if (bad) exit 1; print "PASS crossing-report: " rows " endpoints with setup and hold slack at SS and FF" }' $(CROSSING_DOC)

.PHONY: digest digest-copy digest-check

# PLACEMENT DIGEST
# Every instance of the hand-off database with its master, place, orientation and status,
# and a hash of the base layers of its GDS (scripts/placement_digest.tcl). A release commits
# its digest as release/frl_decoder-RELEASE.placement.tsv.gz, and the base of a metal-only
# ECO is compared with it before the ECO (scripts/compare_digest.tcl). Both read the
# hand-off files as they are built and remake nothing.
RELEASE        ?= 1.4
DIGEST_DIR      = build/digest
DIGEST_ODB     ?= $(ECO_ODB)
DIGEST_GDS     ?= $(ECO_GDS)
DIGEST_BUILT    = $(DIGEST_DIR)/frl_decoder.placement.tsv.gz
DIGEST_RELEASED = release/frl_decoder-$(RELEASE).placement.tsv.gz

digest:
	DIGEST_ODB=$(DIGEST_ODB) DIGEST_GDS=$(DIGEST_GDS) DIGEST_FILE=$(DIGEST_BUILT) DIGEST_PYTHON=$(FLOW_PYTHON) \
	  openroad -exit -no_init scripts/placement_digest.tcl

digest-copy:
	@gzip -t $(DIGEST_BUILT) 2>/dev/null || { echo "FAIL digest-copy: no readable $(DIGEST_BUILT), run make digest"; exit 1; }
	mkdir -p release
	cp $(DIGEST_BUILT) $(DIGEST_RELEASED)

digest-check:
	DIGEST_REFERENCE=$(DIGEST_RELEASED) DIGEST_ODB=$(DIGEST_ODB) DIGEST_GDS=$(DIGEST_GDS) DIGEST_FILE=$(DIGEST_DIR)/check/frl_decoder.placement.tsv.gz \
	  DIGEST_PYTHON=$(FLOW_PYTHON) openroad -exit -no_init scripts/compare_digest.tcl

# SPARE CHECK
# The tree, routed and hand-off databases against the committed spare map (flow/spare_map.tsv),
# each in a session of its own.
SPARE_DIR  = build/spare_check
SPARE_ODBS = cts:$(CTS_ODB) route:$(ROUTED_ODB) eco:$(ECO_ODB)

spare-check:
	@rm -rf $(SPARE_DIR) && mkdir -p $(SPARE_DIR)
	@status=0; \
	for entry in $(SPARE_ODBS); do \
	  stage=$${entry%%:*}; odb=$${entry#*:}; log=$(SPARE_DIR)/$$stage.log; \
	  if [ ! -f $$odb ]; then echo "FAIL spare-check/$$stage: no database $$odb"; status=1; continue; fi; \
	  SPARE_ODB=$$odb openroad -exit -no_init scripts/check_spares.tcl > $$log 2>&1; code=$$?; \
	  grep -E "^(PASS|FAIL|NOTE) " $$log | sed "s|^\([A-Z]*\) |\1 $$stage/|"; \
	  if grep -q "^FAIL " $$log; then \
	    status=1; \
	  elif [ $$code != 0 ] || ! grep -q "^PASS spares/total " $$log; then \
	    echo "FAIL spare-check/$$stage: exit status $$code before the last verdict, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
