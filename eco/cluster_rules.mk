# cluster revision B, a timing ECO on revision A's routed cluster
# Only the cluster-b goals read these rules, because their stamps hash revision A's database. Revision A
# and the partition views are named by path and never as prerequisites, so that no goal here rebuilds
# them.
ifneq ($(filter cluster-b%,$(MAKECMDGOALS)),)

CLUSTER_B := build/pcv_cluster_b
CLUSTER_B_FROM := $(CLUSTER)
CLUSTER_B_VIEWS := build/pcv_partition_b
CLUSTER_B_THREADS := 4
CLUSTER_B_LOGS = $(CLUSTER_B)/logs
CLUSTER_B_VARS = $(CLUSTER_B)/flow_vars.tcl
CLUSTER_B_OPENROAD = openroad -no_init -exit -threads $(CLUSTER_B_THREADS)
CLUSTER_B_SDC = $(CLUSTER_B)/constraints/cluster_flow.sdc
CLUSTER_B_SCRIPTS := flow/scripts/common.tcl flow/scripts/eco_common.tcl flow/cluster/common.tcl
CLUSTER_B_ECO := $(CLUSTER_B_SCRIPTS) flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl
CLUSTER_B_ROUND_FILES := $(CLUSTER_B_ECO) eco/cluster_b.tcl eco/revision_a.tcl eco/cluster_settings.tcl flow/cluster/partition_hold.tcl
CLUSTER_B_VIEW_FILES = $(CLUSTER_B_VIEWS)/pcv_partition.lef $(CLUSTER_B_VIEWS)/pcv_partition_SS.lib \
  $(CLUSTER_B_VIEWS)/pcv_partition_FF.lib $(CLUSTER_B_VIEWS)/register_latency_SS.tcl $(CLUSTER_B_VIEWS)/register_latency_FF.tcl
CLUSTER_B_ROUNDS := 1_setup 2_hold 3_path_hold

CLUSTER_B_CONSTRAINTS_SUM := $(call stamp,$(CLUSTER_B_SDC),$(wildcard constraints/cluster_*.sdc) eco/cluster_flow.patch /opt/signoff/sdc.tcl,)
CLUSTER_B_START_SUM := $(call stamp,$(CLUSTER_B)/0_start.odb,eco/start.tcl eco/revision_a.tcl $(CLUSTER_B_FROM)/final.odb $(CLUSTER_B_FROM)/final.spef $(CLUSTER)/1_synth.v $(CLUSTER)/flow_vars.tcl,$(OPENROAD_VERSION))
CLUSTER_B_SETUP_SUM := $(call stamp,$(CLUSTER_B)/1_setup.odb,$(CLUSTER_B_ROUND_FILES) eco/cluster_round_setup.tcl $(CLUSTER_B_VIEW_FILES),$(CLUSTER_B_START_SUM) $(CLUSTER_B_CONSTRAINTS_SUM))
CLUSTER_B_HOLD_SUM := $(call stamp,$(CLUSTER_B)/2_hold.odb,$(CLUSTER_B_ROUND_FILES) eco/cluster_round_hold.tcl,$(CLUSTER_B_SETUP_SUM))
CLUSTER_B_PATH_HOLD_SUM := $(call stamp,$(CLUSTER_B)/3_path_hold.odb,$(CLUSTER_B_ECO) flow/cluster/eco_path_hold.tcl flow/cluster/partition_hold.tcl $(CLUSTER_B_VIEW_FILES),$(CLUSTER_B_HOLD_SUM))
CLUSTER_B_FINAL_SUM := $(call stamp,$(CLUSTER_B)/final.odb,$(CLUSTER_B_SCRIPTS) flow/cluster/final.tcl flow/scripts/finish.tcl,$(CLUSTER_B_PATH_HOLD_SUM))
CLUSTER_B_GDS_SUM := $(call stamp,$(CLUSTER_B)/final.gds,$(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py $(CLUSTER_B_VIEWS)/final.gds,$(CLUSTER_B_FINAL_SUM) $(shell klayout -v))

.PHONY: cluster-b cluster-b-constraints cluster-b-rounds cluster-b-equiv cluster-b-signoff cluster-b-flat-timing cluster-b-scan-shift

cluster-b: $(CLUSTER_B)/final.gds
cluster-b-constraints: $(CLUSTER_B_SDC)
cluster-b-rounds: $(CLUSTER_B)/3_path_hold.odb

# $(call cluster_b_stage,INPUT,SCRIPT,SETTINGS)
define cluster_b_stage
mkdir -p $(CLUSTER_B_LOGS)
start=$$SECONDS
log=$(CLUSTER_B_LOGS)/$(basename $(notdir $@)).log
STAGE_INPUT=$(1) STAGE_OUTPUT=$@ STAGE_SETTINGS=$(3) FLOW_VARS=$(CLUSTER_B_VARS) CLUSTER_SDC=$(CLUSTER_B_SDC) \
  PARTITION_VIEWS=$(CLUSTER_B_VIEWS) START_CELLS=$(CLUSTER_B)/0_start.cells \
  $(CLUSTER_B_OPENROAD) $(2) > $$log 2>&1 || { tail -20 $$log; rm -f $@; exit 1; }
$(call check_log,$$log) || { rm -f $@; exit 1; }
echo "$(basename $(notdir $@)) $$((SECONDS - start)) s" >> $(CLUSTER_B_LOGS)/runtime.log
endef

# revision A's flow constraints with the B period and hold band, patched in a copy
$(CLUSTER_B_SDC): $(CLUSTER_B_SDC).sha256
	mkdir -p $(CLUSTER_B)/constraints
	cp constraints/cluster_*.sdc $(CLUSTER_B)/constraints/
	patch -p1 -s -d $(CLUSTER_B) < eco/cluster_flow.patch

# revision A's final database, its parasitics and netlist, with the list of the cells that the limit counts
$(CLUSTER_B)/0_start.odb: $(CLUSTER_B)/0_start.odb.sha256
	test -f $(CLUSTER_B_FROM)/final.odb -a -f $(CLUSTER_B_FROM)/final.spef
	mkdir -p $(CLUSTER_B_LOGS)
	cp $(CLUSTER_B_FROM)/final.spef $(CLUSTER_B)/0_start.spef
	cp $(CLUSTER)/flow_vars.tcl $(CLUSTER_B_VARS)
	cp $(CLUSTER)/1_synth.v $(CLUSTER_B)/1_synth.v
	cp $(CLUSTER_B_FROM)/final.odb $@
	STAGE_OUTPUT=$@ START_CELLS=$(CLUSTER_B)/0_start.cells $(CLUSTER_B_OPENROAD) eco/start.tcl > $(CLUSTER_B_LOGS)/0_start.log 2>&1
	echo "revision A: $$(wc -l < $(CLUSTER_B)/0_start.cells) cells" | tee -a $(CLUSTER_B_LOGS)/0_start.log

# ECO rounds, each on the database and extraction of the one before
$(CLUSTER_B)/1_setup.odb: $(CLUSTER_B)/1_setup.odb.sha256 | $(CLUSTER_B)/0_start.odb $(CLUSTER_B_SDC)
	test -f $(CLUSTER_B_VIEWS)/pcv_partition_SS.lib -a -f $(CLUSTER_B_VIEWS)/pcv_partition_FF.lib
	$(call cluster_b_stage,$(CLUSTER_B)/0_start.odb,eco/cluster_b.tcl,eco/cluster_round_setup.tcl)
	grep -E "^((before|after) eco|(SS|FF) setup|eco:|router violations|unrouted nets)" $(CLUSTER_B_LOGS)/1_setup.log

$(CLUSTER_B)/2_hold.odb: $(CLUSTER_B)/2_hold.odb.sha256 | $(CLUSTER_B)/1_setup.odb
	$(call cluster_b_stage,$(CLUSTER_B)/1_setup.odb,eco/cluster_b.tcl,eco/cluster_round_hold.tcl)
	grep -E "^((before|after) eco|(SS|FF) setup|eco:|router violations|unrouted nets)" $(CLUSTER_B_LOGS)/2_hold.log

# revision A's path hold stage, for the endpoints that the hold round leaves short at FF: in
# cluster-b-eco-2, 9 endpoints at -18.6 ps after the setup round, the top's first scan flops among them
$(CLUSTER_B)/3_path_hold.odb: $(CLUSTER_B)/3_path_hold.odb.sha256 | $(CLUSTER_B)/2_hold.odb
	$(call cluster_b_stage,$(CLUSTER_B)/2_hold.odb,flow/cluster/eco_path_hold.tcl,)
	grep -E "^((before|after) eco|(SS|FF) setup|eco:|router violations|unrouted nets)" $(CLUSTER_B_LOGS)/3_path_hold.log

# fill, netlist and extraction as in revision A
$(CLUSTER_B)/final.odb: $(CLUSTER_B)/final.odb.sha256 | $(CLUSTER_B)/3_path_hold.odb
	$(call cluster_b_stage,$(CLUSTER_B)/3_path_hold.odb,flow/cluster/final.tcl,)
	grep -E "^((SS|FF) setup|clock latency|final:)" $(CLUSTER_B_LOGS)/final.log

# The partition's GDS is merged in for its cell. The .lyt finds its LEFs from the DEF's folder.
$(CLUSTER_B)/final.gds: $(CLUSTER_B)/final.gds.sha256 | $(CLUSTER_B)/final.odb
	test -f $(CLUSTER_B_VIEWS)/final.gds
	start=$$SECONDS
	lefs=$$(tclsh <<< 'source $(CLUSTER_B_VARS); puts [concat $$env(TECH_LEF) $$env(SC_LEF) $$env(ADDITIONAL_LEFS)]')
	cells=$$(tclsh <<< 'source $(CLUSTER_B_VARS); puts $$env(GDS_FILES)')
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(CLUSTER_B)/klayout.lyt --lef-files $$lefs $(CLUSTER_B_VIEWS)/pcv_partition.lef --reference-dir $(CLUSTER_B)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pcv_cluster -rd in_def=$(CLUSTER_B)/final.def \
	  -rd in_files="$$cells $(CLUSTER_B_VIEWS)/final.gds" -rd seal_file= -rd layer_map= -rd tech_file=$(CLUSTER_B)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER_B_LOGS)/final_gds.log 2>&1 \
	  || { tail -20 $(CLUSTER_B_LOGS)/final_gds.log; rm -f $@; exit 1; }
	! grep -iE 'error|warning' $(CLUSTER_B_LOGS)/final_gds.log | grep -vE 'DEF UNITS does not match|Matches GDS_ALLOW_EMPTY' \
	  || { rm -f $@; exit 1; }
	echo "final_gds $$((SECONDS - start)) s" >> $(CLUSTER_B_LOGS)/runtime.log

# every round proved equal to revision A's synthesized netlist
cluster-b-equiv: $(CLUSTER_B)/final.odb
	for round in $(CLUSTER_B_ROUNDS) final; do
	  signoff run -j $(CLUSTER_B_THREADS) signoff/pcv_cluster_b.toml --only equiv -D database=$$round \
	    --out build/signoff/pcv_cluster_b.$$round | tail -1
	done

# flat timing of revision B, from the sign-off folders of both revision B levels, at 943 ps in func mode
cluster-b-flat-timing:
	CORE_PERIOD=943 $(MAKE) --no-print-directory flat-timing FLAT=build/flat_b \
	  FLAT_CLUSTER_OUT=build/signoff/pcv_cluster_b FLAT_PARTITION_OUT=build/signoff/pcv_partition_b

# every chain of revision B's final netlist, through revision B's partition netlist; the chains are
# revision A's, since the ECO keeps every flop and its order
cluster-b-scan-shift:
	python3 scripts/scan_shift.py --level cluster $(CLUSTER_B)/final.v --chains $(CLUSTER)/scan_chains.txt \
	  --partition $(CLUSTER_B_VIEWS)/final.odb --partition-chains $(PARTITION)/scan_chains.txt \
	  --work $(OWNCHECK)/scan_shift_cluster_b

cluster-b-signoff: cluster-b
	signoff run -j $(CLUSTER_B_THREADS) signoff/pcv_cluster_b.toml --out build/signoff/pcv_cluster_b

endif
