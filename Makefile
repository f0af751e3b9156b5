SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
CONFIG := signoff/frl_decoder.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci function faults xcheck bench mutants coverage picture signoff clean

all: function xcheck place early floorplan-check faults cts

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

# FLOW

-include flow/flow.mk

# LAYOUT PICTURE
# doc/layout.png is made by this rule from the placed database (or PICTURE_ODB).

PICTURE_ODB ?= $(PLACED_ODB)

picture:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DEF=build/picture/layout.def openroad -exit -no_init scripts/write_def.tcl
	PICTURE_DEF=build/picture/layout.def PICTURE_PNG=doc/layout.png klayout -zz -r scripts/layout_picture.py

# CI

ci: function xcheck place early floorplan-check faults

# SIGN-OFF

# The flow ends at the clock tree for now, so the whole run has no routed database or GDS.
signoff:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "signoff: no routed database; routing, fill and GDS are not built yet"; exit 1; }
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/flow build/signoff
