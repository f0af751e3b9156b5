# RELEASE 1.2: THE AUDIO METADATA MATCH AS A METAL-ONLY ECO
# The RTL, bench and model of release 1.2 are release 1.1's with eco/eco1/eco1.patch applied
# to a copy under build/eco1/src, which is synthesized for equivalence. The ECO itself works
# on release 1.1's hand-off database, rebuilt by the unchanged flow and first compared with
# release 1.1's digest: spare cells are connected by odb (eco/eco1/edit.tcl), the touched nets
# are routed in a scratch session with every other net held as special wiring
# (eco/eco1/route.py), and their wiring is copied back (eco/eco1/splice.py) as the fill stage
# of the flow variant eco1, which the flow then finishes and streams.
ECO1_PATCH      = eco/eco1/eco1.patch
ECO1_BUILD      = build/eco1
ECO1_SRC        = $(ECO1_BUILD)/src
ECO1_DESIGN     = $(ECO1_BUILD)/design.json
ECO1_FLOW       = $(ECO1_BUILD)/flow
ECO1_SYNTH      = $(ECO1_FLOW)/results/asap7/frl_decoder/base/1_2_yosys.v
ECO1_WORK       = $(ECO1_BUILD)/work
ECO1_RESULTS    = $(FLOW_BUILD)/results/asap7/frl_decoder/eco1
ECO1_LOGS       = $(FLOW_BUILD)/logs/asap7/frl_decoder/eco1
ECO1_ODB        = $(ECO1_RESULTS)/6_final.odb
ECO1_GDS        = $(ECO1_RESULTS)/6_final.gds
ECO1_SPEF       = $(ECO1_RESULTS)/6_final.spef
ECO1_TABLE      = eco/eco1/used_spares.tsv
ECO1_CHAINS     = $(ECO1_BUILD)/scan_chains.tsv
ECO1_VIEWS      = $(ECO1_BUILD)/views
ECO1_SLACK      = $(ECO1_BUILD)/slack
ECO1_SOURCES    = rtl tb tests model design.json
ECO1_INPUTS     = eco/eco1/connections.tsv eco/eco1/edit.tcl eco/eco1/route.py eco/eco1/splice.py eco/eco1/check_route.tcl eco/eco1/route_rounds.sh flow/spare_map.tsv
ECO1_HASH       = $(call flow_hash,$(ECO1_INPUTS),$(GDS_HASH))
ECO1_SRC_HASH   = $(shell (cat $(ECO1_PATCH); find $(ECO1_SOURCES) -type f | LC_ALL=C sort | xargs cat) | sha256sum | cut -c1-16)
PLATFORM_LEF    = $(FLOW_HOME)/platforms/asap7/lef
ECO1_LEFS       = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

.PHONY: eco1-src eco1-synth eco1-base eco1 eco1-views eco1-table-copy eco1-slack

# PATCHED COPY
# rtl/, tb/, tests/, model/ and design.json copied and patched; design.json of the copy names
# the patched files by their path in the project, for the sign-off configuration of eco1.
eco1-src:
	@mkdir -p $(ECO1_BUILD)
	@if [ "$$(cat $(ECO1_BUILD)/src.stamp 2>/dev/null)" = "$(ECO1_SRC_HASH)" ] && [ -f $(ECO1_DESIGN) ]; then \
	  echo "eco1-src: inputs unchanged"; \
	else \
	  rm -rf $(ECO1_SRC) $(ECO1_BUILD)/src.stamp && mkdir -p $(ECO1_SRC) && \
	  cp -r $(ECO1_SOURCES) $(ECO1_SRC)/ && \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO1_PATCH) && \
	  $(FLOW_PYTHON) -c 'import json, sys; \
	    prefix = sys.argv[1] + "/"; design = json.load(open(prefix + "design.json")); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	    design["model"] = prefix + design["model"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $(ECO1_DESIGN) && \
	  echo $(ECO1_SRC_HASH) > $(ECO1_BUILD)/src.stamp && echo "eco1-src: $(ECO1_PATCH) applied to a copy in $(ECO1_SRC)"; \
	fi

eco1-synth: eco1-src
	@$(MAKE) --no-print-directory flow-synth FLOW_BUILD=$(ECO1_FLOW) RTL_FILES="$(addprefix $(ECO1_SRC)/,$(RTL_FILES))"

# BASE
# Release 1.1's hand-off database from the unchanged flow, compared with its digest; any
# difference stops the build here.
eco1-base: eco-gds
	@$(MAKE) --no-print-directory digest-check DIGEST_DIR=$(ECO1_BUILD)/digest_base RELEASE=1.1 DIGEST_ODB=$(ECO_ODB) DIGEST_GDS=$(ECO_GDS)

# ECO
eco1: eco1-base
	@if [ "$$(cat $(FLOW_STAMPS)/eco1 2>/dev/null)" = "$(ECO1_HASH)" ] && [ -f $(ECO1_ODB) ] && [ -f $(ECO1_GDS) ]; then \
	  echo "eco1: inputs unchanged"; \
	else \
	  rm -rf $(FLOW_STAMPS)/eco1 $(ECO1_WORK) $(ECO1_RESULTS) $(ECO1_LOGS) && mkdir -p $(ECO1_WORK) $(ECO1_RESULTS) $(ECO1_LOGS) && \
	  ECO1_BASE=$(ECO_ODB) ECO1_CONNECTIONS=eco/eco1/connections.tsv ECO1_SPARE_MAP=flow/spare_map.tsv ECO1_DIR=$(ECO1_WORK) ECO1_TABLE=$(ECO1_WORK)/used_spares.tsv \
	    $(STAGE_TIME) openroad -exit -no_init eco/eco1/edit.tcl 2>&1 | tee $(ECO1_LOGS)/6_eco1_edit.log && \
	  ECO1_THREADS=$(FLOW_CORES) ECO1_LEFS="$(ECO1_LEFS)" \
	    bash eco/eco1/route_rounds.sh $(ECO1_WORK) $(ECO1_LOGS) && \
	  cp $(ECO1_WORK)/eco1_spliced.odb $(ECO1_RESULTS)/6_1_fill.odb && \
	  cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc && cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=eco1 do-6_report && $(ORFS) FLOW_VARIANT=eco1 do-gds && \
	  $(STAGE_TIME) openroad -python -exit -no_init -threads 1 flow/gds_wires.py $(ECO1_ODB) $(ECO1_RESULTS)/6_final_wires.tsv 2>&1 | tee $(ECO1_LOGS)/6_3_gds_wires.log && \
	  $(STAGE_TIME) $(FLOW_PYTHON) flow/gds_stubs.py $(ECO1_RESULTS)/6_final_wires.tsv $(ECO1_RESULTS)/6_1_merged.gds $(ECO1_GDS) 2>&1 | tee $(ECO1_LOGS)/6_4_gds_stubs.log && \
	  SCAN_ODB=$(ECO1_ODB) SCAN_CHAINS_FILE=$(ECO1_CHAINS) openroad -exit -no_init scripts/write_scan_chains.tcl 2>&1 | tee $(ECO1_LOGS)/6_5_scan_chains.log && \
	  echo $(ECO1_HASH) > $(FLOW_STAMPS)/eco1; \
	fi
	@cmp -s $(ECO1_WORK)/used_spares.tsv $(ECO1_TABLE) || { echo "FAIL eco1: $(ECO1_WORK)/used_spares.tsv differs from $(ECO1_TABLE), run make eco1-table-copy"; exit 1; }

# The table of used spares is written by eco/eco1/edit.tcl and committed.
eco1-table-copy:
	cp $(ECO1_WORK)/used_spares.tsv $(ECO1_TABLE)

# SLACK TABLE
# The SS setup and FF hold slack of every endpoint fed by a net that the ECO touches: before
# the ECO on the rebuilt base with the estimated added delay, and after it on eco1
# (eco/eco1/slack_table.tcl, merged into an rst table by eco/eco1/slack_report.py). Functional
# mode only: in scan shift the clk_div4 registers stand behind the divider's clock gate with
# its test enable held at 1, which OpenSTA does not pass, so they are untimed there.
eco1-slack: eco1
	@rm -rf $(ECO1_SLACK) && mkdir -p $(ECO1_SLACK)
	@for corner in slow fast; do \
	  for mode in func; do \
	    ( FLOW_CORNER=$$corner SLACK_MODE=$$mode SLACK_ODB=$(ECO_ODB) SLACK_SPEF=$(ECO_SPEF) SLACK_NETS=$(ECO1_WORK)/touched_nets.txt SLACK_CONNECTIONS=$(ECO1_WORK)/connections.tsv \
	        SLACK_OUT=$(ECO1_SLACK)/before_$${corner}_$$mode.tsv SLACK_ESTIMATE=1 \
	        openroad -exit -no_init -threads 2 eco/eco1/slack_table.tcl > $(ECO1_SLACK)/before_$${corner}_$$mode.log 2>&1; \
	      echo $$? > $(ECO1_SLACK)/before_$${corner}_$$mode.status ) & \
	    ( FLOW_CORNER=$$corner SLACK_MODE=$$mode SLACK_ODB=$(ECO1_ODB) SLACK_SPEF=$(ECO1_SPEF) SLACK_NETS=$(ECO1_WORK)/touched_nets.txt SLACK_CONNECTIONS=$(ECO1_WORK)/connections.tsv \
	        SLACK_OUT=$(ECO1_SLACK)/after_$${corner}_$$mode.tsv \
	        openroad -exit -no_init -threads 2 eco/eco1/slack_table.tcl > $(ECO1_SLACK)/after_$${corner}_$$mode.log 2>&1; \
	      echo $$? > $(ECO1_SLACK)/after_$${corner}_$$mode.status ) & \
	  done; \
	done; \
	wait
	@status=0; \
	for file in $(ECO1_SLACK)/*.status; do \
	  [ "$$(cat $$file)" = 0 ] || { echo "FAIL eco1-slack: exit status $$(cat $$file), see $${file%.status}.log"; status=1; }; \
	done; \
	[ $$status = 0 ] && $(FLOW_PYTHON) eco/eco1/slack_report.py $(ECO1_SLACK) $(ECO1_SLACK)/slack_table.rst

# VIEWS
eco1-views: eco1
	@$(MAKE) --no-print-directory views-write VIEWS_DIR=$(ECO1_VIEWS) VIEWS_ODB=$(ECO1_ODB) VIEWS_SPEF=$(ECO1_SPEF) VIEWS_GDS=$(ECO1_GDS)

# The abstract and timing models of release 1.2, kept in views/eco1/.
.PHONY: eco1-views-copy
eco1-views-copy:
	@$(MAKE) --no-print-directory views-copy VIEWS_DIR=$(ECO1_VIEWS) COMMITTED_VIEWS_DIR=views/eco1
