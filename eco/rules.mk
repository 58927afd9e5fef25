# revision B, a timing ECO on revision A's final database
# Revision A's own stages are only read here. Its stamps take THREADS into the synthesis command, so B
# runs on its own thread count and leaves THREADS alone.
PARTITION_B := build/pcv_partition_b
B_LOGS := $(PARTITION_B)/logs
B_THREADS := 4
B_OPENROAD := openroad -no_init -exit -threads $(B_THREADS)
B_SDC := $(PARTITION_B)/constraints/partition_flow.sdc
B_FLOW_VARS := $(PARTITION_B)/flow_vars.tcl
B_ROUND_FILES := flow/scripts/common.tcl $(ECO_ROUTING) flow/partition/route.tcl flow/partition/repair.tcl eco/partition_b.tcl eco/revision_a.tcl \
  eco/settings.tcl

B_CONSTRAINTS_SUM := $(call stamp,$(B_SDC),$(wildcard constraints/partition_*.sdc) eco/period.patch /opt/signoff/sdc.tcl,)
B_START_SUM := $(call stamp,$(PARTITION_B)/0_start.odb,eco/start.tcl eco/revision_a.tcl,$(FINAL_SUM) $(OPENROAD_VERSION))
B_VT_SUM := $(call stamp,$(PARTITION_B)/1_vt.odb,$(B_ROUND_FILES) eco/round_vt.tcl,$(B_START_SUM) $(B_CONSTRAINTS_SUM))
B_SIZE_SUM := $(call stamp,$(PARTITION_B)/2_size.odb,$(B_ROUND_FILES) eco/round_size.tcl,$(B_VT_SUM))
B_HOLD_SUM := $(call stamp,$(PARTITION_B)/3_hold.odb,$(B_ROUND_FILES) eco/round_hold.tcl,$(B_SIZE_SUM))
B_FINAL_SUM := $(call stamp,$(PARTITION_B)/final.odb,flow/scripts/common.tcl flow/scripts/final.tcl flow/scripts/finish.tcl scripts/clock_report.tcl,$(B_HOLD_SUM))
B_GDS_SUM := $(call stamp,$(PARTITION_B)/final.gds,$(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py,$(B_FINAL_SUM) $(shell klayout -v))
B_LEF_SUM := $(call stamp,$(PARTITION_B)/pcv_partition.lef,flow/scripts/common.tcl flow/scripts/abstract.tcl,$(B_FINAL_SUM))
B_VIEW_SUMS := $(foreach corner,$(VIEW_CORNERS),$(call stamp,$(PARTITION_B)/pcv_partition_$(corner).lib,flow/scripts/common.tcl flow/scripts/timing_view.tcl,$(B_FINAL_SUM) $(corner)))
B_LATENCY_SUMS := $(foreach corner,SS FF,$(call stamp,$(PARTITION_B)/register_latency_$(corner).tcl,flow/scripts/common.tcl flow/scripts/register_latency.tcl,$(B_FINAL_SUM) $(corner)))
B_PICTURE_SUM := $(call stamp,$(PARTITION_B)/route.png,flow/scripts/route_picture.py,$(B_FINAL_SUM) $(shell klayout -v))
B_ROUNDS := 1_vt 2_size 3_hold

.PHONY: partition-b partition-b-constraints partition-b-rounds partition-b-views partition-b-picture partition-b-equiv signoff-partition-b

partition-b: $(PARTITION_B)/final.gds partition-b-views
partition-b-constraints: $(B_SDC)
partition-b-rounds: $(PARTITION_B)/3_hold.odb
partition-b-views: $(PARTITION_B)/pcv_partition.lef $(foreach corner,$(VIEW_CORNERS),$(PARTITION_B)/pcv_partition_$(corner).lib) \
  $(foreach corner,SS FF,$(PARTITION_B)/register_latency_$(corner).tcl)
partition-b-picture: $(PARTITION_B)/route.png

# $(call b_stage,INPUT,SCRIPT,SETTINGS)
define b_stage
mkdir -p $(B_LOGS)
start=$$SECONDS
log=$(B_LOGS)/$(basename $(notdir $@)).log
STAGE_INPUT=$(1) STAGE_OUTPUT=$@ STAGE_SETTINGS=$(3) FLOW_VARS=$(B_FLOW_VARS) PARTITION_SDC=$(B_SDC) \
  START_CELLS=$(PARTITION_B)/0_start.cells $(B_OPENROAD) $(2) > $$log 2>&1 || { tail -20 $$log; rm -f $@; exit 1; }
$(call check_log,$$log) || { rm -f $@; exit 1; }
echo "$(basename $(notdir $@)) $$((SECONDS - start)) s" >> $(B_LOGS)/runtime.log
endef

# revision A's constraints with the B period, patched in a copy
$(B_SDC): $(B_SDC).sha256
	cp constraints/partition_*.sdc $(PARTITION_B)/constraints/
	patch -p1 -s -d $(PARTITION_B) < eco/period.patch

# revision A's final database and its parasitics, with the list of its cells that the limit counts against
$(PARTITION_B)/0_start.odb: $(PARTITION_B)/0_start.odb.sha256 | $(PARTITION)/final.odb
	mkdir -p $(B_LOGS)
	cp $(PARTITION)/final.spef $(PARTITION_B)/0_start.spef
	cp $(PARTITION)/flow_vars.tcl $(B_FLOW_VARS)
	cp $(PARTITION)/1_synth.v $(PARTITION_B)/1_synth.v
	cp $(PARTITION)/final.odb $@
	STAGE_OUTPUT=$@ START_CELLS=$(PARTITION_B)/0_start.cells $(B_OPENROAD) eco/start.tcl > $(B_LOGS)/0_start.log 2>&1
	echo "revision A: $$(wc -l < $(PARTITION_B)/0_start.cells) cells" | tee -a $(B_LOGS)/0_start.log

# ECO rounds, each on the database and extraction of the one before
$(PARTITION_B)/1_vt.odb: $(PARTITION_B)/1_vt.odb.sha256 | $(PARTITION_B)/0_start.odb $(B_SDC)
	$(call b_stage,$(PARTITION_B)/0_start.odb,eco/partition_b.tcl,eco/round_vt.tcl)
	grep -E "^((before|after) eco|worst slack|tns|eco:|router violations|unrouted nets)" $(B_LOGS)/1_vt.log

$(PARTITION_B)/2_size.odb: $(PARTITION_B)/2_size.odb.sha256 | $(PARTITION_B)/1_vt.odb
	$(call b_stage,$(PARTITION_B)/1_vt.odb,eco/partition_b.tcl,eco/round_size.tcl)
	grep -E "^((before|after) eco|worst slack|tns|eco:|router violations|unrouted nets)" $(B_LOGS)/2_size.log

$(PARTITION_B)/3_hold.odb: $(PARTITION_B)/3_hold.odb.sha256 | $(PARTITION_B)/2_size.odb
	$(call b_stage,$(PARTITION_B)/2_size.odb,eco/partition_b.tcl,eco/round_hold.tcl)
	grep -E "^((before|after) eco|worst slack|tns|eco:|router violations|unrouted nets)" $(B_LOGS)/3_hold.log

$(PARTITION_B)/final.odb: $(PARTITION_B)/final.odb.sha256 | $(PARTITION_B)/3_hold.odb
	$(call b_stage,$(PARTITION_B)/3_hold.odb,flow/scripts/final.tcl,)
	grep -E "^(worst slack|tns|clock latency|final:)" $(B_LOGS)/final.log

$(PARTITION_B)/final.gds: $(PARTITION_B)/final.gds.sha256 | $(PARTITION_B)/final.odb
	start=$$SECONDS
	lefs=$$(tclsh <<< 'source $(B_FLOW_VARS); puts [concat $$env(TECH_LEF) $$env(SC_LEF) $$env(ADDITIONAL_LEFS)]')
	cells=$$(tclsh <<< 'source $(B_FLOW_VARS); puts $$env(GDS_FILES)')
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(PARTITION_B)/klayout.lyt --lef-files $$lefs --reference-dir $(PARTITION_B)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pcv_partition -rd in_def=$(PARTITION_B)/final.def \
	  -rd in_files="$$cells" -rd seal_file= -rd layer_map= -rd tech_file=$(PARTITION_B)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B_LOGS)/final_gds.log 2>&1 || { tail -20 $(B_LOGS)/final_gds.log; rm -f $@; exit 1; }
	! grep -iE 'error|warning' $(B_LOGS)/final_gds.log | grep -vE 'DEF UNITS does not match|Matches GDS_ALLOW_EMPTY' \
	  || { rm -f $@; exit 1; }
	echo "final_gds $$((SECONDS - start)) s" >> $(B_LOGS)/runtime.log

# views for the cluster, from the B constraints, whose clock has no driving cell
$(PARTITION_B)/pcv_partition.lef: $(PARTITION_B)/pcv_partition.lef.sha256 | $(PARTITION_B)/final.odb
	$(call b_stage,$(PARTITION_B)/final.odb,flow/scripts/abstract.tcl,)

$(PARTITION_B)/pcv_partition_%.lib: $(PARTITION_B)/pcv_partition_%.lib.sha256 | $(PARTITION_B)/final.odb
	export VIEW_CORNER=$*
	$(call b_stage,$(PARTITION_B)/final.odb,flow/scripts/timing_view.tcl,)

$(PARTITION_B)/register_latency_%.tcl: $(PARTITION_B)/register_latency_%.tcl.sha256 | $(PARTITION_B)/final.odb
	export VIEW_CORNER=$*
	$(call b_stage,$(PARTITION_B)/final.odb,flow/scripts/register_latency.tcl,)
	grep "^register latency" $(B_LOGS)/register_latency_$*.log

$(PARTITION_B)/route.png: $(PARTITION_B)/route.png.sha256 | $(PARTITION_B)/final.odb
	lefs=$$(tclsh <<< 'source $(B_FLOW_VARS); puts [concat $$env(TECH_LEF) $$env(SC_LEF) $$env(ADDITIONAL_LEFS)]')
	klayout -zz -rd def_file=$(PARTITION_B)/final.def -rd png=$@ -rd lefs="$$lefs" \
	  -r flow/scripts/route_picture.py > $(B_LOGS)/route_picture.log 2>&1

# every round proved equal to revision A's synthesized netlist
partition-b-equiv: $(PARTITION_B)/final.odb
	for round in $(B_ROUNDS) final; do
	  signoff run -j $(B_THREADS) signoff/pcv_partition_b.toml --only equiv -D database=$$round \
	    --out build/signoff/pcv_partition_b.$$round | tail -1
	done

signoff-partition-b: partition-b
	signoff run -j $(B_THREADS) signoff/pcv_partition_b.toml
