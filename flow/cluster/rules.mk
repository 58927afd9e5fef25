# cluster back end
CLUSTER_BUILD ?= $(CLUSTER)
PARTITION_VIEWS ?= $(PARTITION)
CLUSTER_THREADS ?= 4
CLUSTER_LOG_DIR = $(CLUSTER_BUILD)/logs
CLUSTER_VARS = $(dir $(CLUSTER_NETLIST))flow_vars.tcl
CLUSTER_FLOW_SDC := constraints/cluster_flow.sdc
CLUSTER_TIMING := $(CLUSTER_FLOW_SDC) constraints/cluster_common.sdc /opt/signoff/sdc.tcl
CLUSTER_OPENROAD = openroad -no_init -exit -threads $(CLUSTER_THREADS)
CLUSTER_COMMON := flow/scripts/common.tcl flow/scripts/eco_common.tcl flow/cluster/common.tcl
CLUSTER_ECO := $(CLUSTER_COMMON) flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl
CLUSTER_ECO_STAGE := $(CLUSTER_ECO) flow/cluster/power_shorts.tcl
PARTITION_LEF = $(PARTITION_VIEWS)/pcv_partition.lef
PARTITION_LIBS = $(PARTITION_VIEWS)/pcv_partition_SS.lib $(PARTITION_VIEWS)/pcv_partition_FF.lib
PARTITION_GDS = $(PARTITION_VIEWS)/final.gds
PARTITION_LATENCY = $(PARTITION_VIEWS)/register_latency_SS.tcl $(PARTITION_VIEWS)/register_latency_FF.tcl

# Each stage's sum takes in the netlist and the partition views by content, as well as the sum before it.
CLUSTER_FLOORPLAN_SUM := $(call stamp,$(CLUSTER_BUILD)/2_floorplan.odb,$(CLUSTER_COMMON) flow/cluster/floorplan.tcl flow/scripts/scan_swap.tcl $(CLUSTER_NETLIST) $(CLUSTER_VARS) $(PARTITION_LEF),$(OPENROAD_VERSION))
CLUSTER_PDN_SUM := $(call stamp,$(CLUSTER_BUILD)/2_pdn.odb,$(CLUSTER_COMMON) flow/cluster/pdn.tcl,$(CLUSTER_FLOORPLAN_SUM))
CLUSTER_PLACE_SUM := $(call stamp,$(CLUSTER_BUILD)/3_place.odb,$(CLUSTER_COMMON) flow/cluster/place.tcl flow/cluster/scan_stitch.tcl $(CLUSTER_TIMING) $(PARTITION_LIBS),$(CLUSTER_PDN_SUM))
CLUSTER_CTS_SUM := $(call stamp,$(CLUSTER_BUILD)/4_cts.odb,$(CLUSTER_COMMON) flow/cluster/cts.tcl,$(CLUSTER_PLACE_SUM))
CLUSTER_GRT_SUM := $(call stamp,$(CLUSTER_BUILD)/5_1_grt.odb,$(CLUSTER_COMMON) flow/cluster/global_route.tcl,$(CLUSTER_CTS_SUM))
CLUSTER_ROUTE_SUM := $(call stamp,$(CLUSTER_BUILD)/5_2_route.odb,$(CLUSTER_ECO) flow/cluster/detail_route.tcl flow/cluster/reroute.tcl,$(CLUSTER_GRT_SUM))
CLUSTER_EXTRACT_SUM := $(call stamp,$(CLUSTER_BUILD)/5_2_route.spef,$(CLUSTER_COMMON) flow/cluster/extract.tcl,$(CLUSTER_ROUTE_SUM))
CLUSTER_LEVEL_SUM := $(call stamp,$(CLUSTER_BUILD)/5_3_level.odb,$(CLUSTER_ECO) flow/cluster/level.tcl $(CLUSTER_TIMING) $(PARTITION_LATENCY),$(CLUSTER_EXTRACT_SUM))
CLUSTER_HOLD_SUM := $(call stamp,$(CLUSTER_BUILD)/5_4_hold.odb,$(CLUSTER_ECO_STAGE) flow/cluster/eco_hold.tcl flow/cluster/partition_hold.tcl $(CLUSTER_TIMING) $(PARTITION_LATENCY),$(CLUSTER_LEVEL_SUM))
CLUSTER_HOLD2_SUM := $(call stamp,$(CLUSTER_BUILD)/5_5_hold.odb,$(CLUSTER_ECO_STAGE) flow/cluster/eco_hold.tcl flow/cluster/partition_hold.tcl $(CLUSTER_TIMING) $(PARTITION_LATENCY),$(CLUSTER_HOLD_SUM))
CLUSTER_SLEW_SUM := $(call stamp,$(CLUSTER_BUILD)/5_6_slew.odb,$(CLUSTER_ECO_STAGE) flow/cluster/eco_slew.tcl $(CLUSTER_TIMING) $(PARTITION_VIEWS)/pcv_partition_TT.lib,$(CLUSTER_HOLD2_SUM))
CLUSTER_PATH_HOLD_SUM := $(call stamp,$(CLUSTER_BUILD)/5_7_hold.odb,$(CLUSTER_ECO_STAGE) flow/cluster/eco_path_hold.tcl flow/cluster/partition_hold.tcl $(CLUSTER_TIMING) $(PARTITION_LATENCY),$(CLUSTER_SLEW_SUM))
CLUSTER_FINAL_SUM := $(call stamp,$(CLUSTER_BUILD)/final.odb,$(CLUSTER_COMMON) flow/cluster/final.tcl flow/scripts/finish.tcl,$(CLUSTER_PATH_HOLD_SUM))
CLUSTER_GDS_SUM := $(call stamp,$(CLUSTER_BUILD)/final.gds,$(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py $(PARTITION_GDS),$(CLUSTER_FINAL_SUM) $(shell klayout -v))

.PHONY: cluster-floorplan cluster-pdn cluster-place cluster-cts cluster-grt cluster-route cluster-level cluster-hold cluster-slew cluster-path-hold cluster-final cluster-gds

cluster-floorplan: $(CLUSTER_BUILD)/2_floorplan.odb
cluster-pdn: $(CLUSTER_BUILD)/2_pdn.odb
cluster-place: $(CLUSTER_BUILD)/3_place.odb
cluster-cts: $(CLUSTER_BUILD)/4_cts.odb
cluster-grt: $(CLUSTER_BUILD)/5_1_grt.odb
cluster-route: $(CLUSTER_BUILD)/5_2_route.odb
cluster-level: $(CLUSTER_BUILD)/5_3_level.odb
cluster-hold: $(CLUSTER_BUILD)/5_5_hold.odb
cluster-slew: $(CLUSTER_BUILD)/5_6_slew.odb
cluster-path-hold: $(CLUSTER_BUILD)/5_7_hold.odb
cluster-final: $(CLUSTER_BUILD)/final.odb
cluster-gds: $(CLUSTER_BUILD)/final.gds

# A stage's log takes its output's name; the extraction, whose SPEF shares the route stage's name, logs
# apart so that the route stage's log stays.
cluster_log_name = $(basename $(notdir $(1)))$(if $(filter .spef,$(suffix $(1))),_extract)

# $(call cluster_stage,INPUT,SCRIPT)
define cluster_stage
mkdir -p $(CLUSTER_LOG_DIR)
start=$$SECONDS
log=$(CLUSTER_LOG_DIR)/$(call cluster_log_name,$@).log
STAGE_INPUT=$(1) STAGE_OUTPUT=$@ FLOW_VARS=$(CLUSTER_VARS) CLUSTER_SDC=$(CLUSTER_FLOW_SDC) PARTITION_VIEWS=$(PARTITION_VIEWS) \
  $(CLUSTER_OPENROAD) $(2) > $$log 2>&1 || { tail -20 $$log; rm -f $@; exit 1; }
$(call check_log,$$log) || { rm -f $@; exit 1; }
echo "$(call cluster_log_name,$@) $$((SECONDS - start)) s" >> $(CLUSTER_LOG_DIR)/runtime.log
endef

$(CLUSTER_BUILD)/2_floorplan.odb: $(CLUSTER_BUILD)/2_floorplan.odb.sha256 | $(CLUSTER_NETLIST) $(PARTITION_LEF)
	$(call cluster_stage,$(CLUSTER_NETLIST),flow/cluster/floorplan.tcl)
	grep "^floorplan:" $(CLUSTER_LOG_DIR)/2_floorplan.log

$(CLUSTER_BUILD)/2_pdn.odb: $(CLUSTER_BUILD)/2_pdn.odb.sha256 | $(CLUSTER_BUILD)/2_floorplan.odb
	$(call cluster_stage,$(CLUSTER_BUILD)/2_floorplan.odb,flow/cluster/pdn.tcl)
	grep "^pdn:" $(CLUSTER_LOG_DIR)/2_pdn.log
	! grep -vxFf signoff/pcv_cluster.toml $(CLUSTER_BUILD)/power_sources.toml \
	  || { echo "signoff/pcv_cluster.toml lacks the bump sources above" >&2; rm -f $@; exit 1; }

$(CLUSTER_BUILD)/3_place.odb: $(CLUSTER_BUILD)/3_place.odb.sha256 | $(CLUSTER_BUILD)/2_pdn.odb $(PARTITION_LIBS)
	$(call cluster_stage,$(CLUSTER_BUILD)/2_pdn.odb,flow/cluster/place.tcl)
	grep -E "^(SS|FF) setup|^placed:|^scan:" $(CLUSTER_LOG_DIR)/3_place.log

$(CLUSTER_BUILD)/4_cts.odb: $(CLUSTER_BUILD)/4_cts.odb.sha256 | $(CLUSTER_BUILD)/3_place.odb
	$(call cluster_stage,$(CLUSTER_BUILD)/3_place.odb,flow/cluster/cts.tcl)
	grep -E "^((before|after) repair|(SS|FF) setup|clock (latency|trunk)|register groups|placed:)" $(CLUSTER_LOG_DIR)/4_cts.log

# The congestion picture needs Qt, which runs without a display only offscreen.
$(CLUSTER_BUILD)/5_1_grt.odb: $(CLUSTER_BUILD)/5_1_grt.odb.sha256 | $(CLUSTER_BUILD)/4_cts.odb
	export QT_QPA_PLATFORM=offscreen
	$(call cluster_stage,$(CLUSTER_BUILD)/4_cts.odb,flow/cluster/global_route.tcl)
	grep -E "^((before|after) (repair|levelling)|(SS|FF) setup|clock (latency|levelling)|placed:|Total +[0-9])" $(CLUSTER_LOG_DIR)/5_1_grt.log

# Where the route stage ends unclean (FLW-1601), up to two reroute rounds follow, each in a session of its
# own on the database that the one before wrote on failing.
$(CLUSTER_BUILD)/5_2_route.odb: $(CLUSTER_BUILD)/5_2_route.odb.sha256 | $(CLUSTER_BUILD)/5_1_grt.odb
	mkdir -p $(CLUSTER_LOG_DIR)
	start=$$SECONDS
	failed=$(CLUSTER_BUILD)/5_2_route-failed.odb
	rm -f $$failed
	log=$(CLUSTER_LOG_DIR)/5_2_route.log
	STAGE_INPUT=$(CLUSTER_BUILD)/5_1_grt.odb STAGE_OUTPUT=$@ FLOW_VARS=$(CLUSTER_VARS) CLUSTER_SDC=$(CLUSTER_FLOW_SDC) \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) $(CLUSTER_OPENROAD) flow/cluster/detail_route.tcl > $$log 2>&1 \
	  || { grep -q 'ERROR FLW-1601' $$log && test -f $$failed; } || { tail -20 $$log; rm -f $@; exit 1; }
	for round in 1 2; do
	  test -f $$failed || break
	  grep -E "^(router violations|antenna violations|unrouted nets)" $$log
	  mv $$failed $(CLUSTER_BUILD)/5_2_route-unclean.odb
	  log=$(CLUSTER_LOG_DIR)/5_2_route_reroute_$$round.log
	  STAGE_INPUT=$(CLUSTER_BUILD)/5_2_route-unclean.odb STAGE_OUTPUT=$@ ROUTE_DRC=$(CLUSTER_BUILD)/5_2_route.drc.rpt \
	    FLOW_VARS=$(CLUSTER_VARS) CLUSTER_SDC=$(CLUSTER_FLOW_SDC) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    $(CLUSTER_OPENROAD) flow/cluster/reroute.tcl > $$log 2>&1 \
	    || { grep -q 'ERROR FLW-1613' $$log && test -f $$failed; } || { tail -20 $$log; rm -f $@; exit 1; }
	done
	test -f $@ || { echo "route not clean after two reroute rounds, see $$failed" >&2; exit 1; }
	$(call check_log,$$log) || { rm -f $@; exit 1; }
	rm -f $(CLUSTER_BUILD)/5_2_route-unclean.odb
	echo "5_2_route $$((SECONDS - start)) s" >> $(CLUSTER_LOG_DIR)/runtime.log
	grep -E "^(router violations|antenna violations|unrouted nets)" $$log

# the routed cluster's extraction
$(CLUSTER_BUILD)/5_2_route.spef: $(CLUSTER_BUILD)/5_2_route.spef.sha256 | $(CLUSTER_BUILD)/5_2_route.odb
	$(call cluster_stage,$(CLUSTER_BUILD)/5_2_route.odb,flow/cluster/extract.tcl)

# the clock tree levelled on that extraction
$(CLUSTER_BUILD)/5_3_level.odb: $(CLUSTER_BUILD)/5_3_level.odb.sha256 | $(CLUSTER_BUILD)/5_2_route.spef $(PARTITION_LATENCY)
	$(call cluster_stage,$(CLUSTER_BUILD)/5_2_route.odb,flow/cluster/level.tcl)
	grep -E "^((before|after) levelling|(SS|FF) setup|clock (latency|levelling)|eco:|router violations|unrouted nets)" $(CLUSTER_LOG_DIR)/5_3_level.log

$(CLUSTER_BUILD)/5_4_hold.odb: $(CLUSTER_BUILD)/5_4_hold.odb.sha256 | $(CLUSTER_BUILD)/5_3_level.odb
	$(call cluster_stage,$(CLUSTER_BUILD)/5_3_level.odb,flow/cluster/eco_hold.tcl)
	grep -E "^((before|after) eco|(SS|FF) setup|eco:|router violations|unrouted nets)" $(CLUSTER_LOG_DIR)/5_4_hold.log

# A second hold round on the first round's own extraction: the first round's repair, timed without
# parasitics on the nets that it changed, left the top's first scan flops up to 9.7 ps short at FF once
# extracted (run cluster-route-5).
$(CLUSTER_BUILD)/5_5_hold.odb: $(CLUSTER_BUILD)/5_5_hold.odb.sha256 | $(CLUSTER_BUILD)/5_4_hold.odb
	$(call cluster_stage,$(CLUSTER_BUILD)/5_4_hold.odb,flow/cluster/eco_hold.tcl)
	grep -E "^((before|after) eco|(SS|FF) setup|eco:|router violations|unrouted nets)" $(CLUSTER_LOG_DIR)/5_5_hold.log

# Clock-pin slew at TT and signal slew at SS, which sizing in the hold rounds left over the limits on long
# wires (run cluster-route-5): clock leaf buffers move to their flops, and a long two-pin net is split.
$(CLUSTER_BUILD)/5_6_slew.odb: $(CLUSTER_BUILD)/5_6_slew.odb.sha256 | $(CLUSTER_BUILD)/5_5_hold.odb
	test -f $(PARTITION_VIEWS)/pcv_partition_TT.lib
	$(call cluster_stage,$(CLUSTER_BUILD)/5_5_hold.odb,flow/cluster/eco_slew.tcl)
	grep -E "^((before|after) eco|(SS|FF) setup|clock-pin slew|eco:|router violations|unrouted nets)" $(CLUSTER_LOG_DIR)/5_6_slew.log

# Hold at FF on the paths that both hold rounds left short, the top's first scan flops in run
# cluster-route-5, with SLVT hold buffers on the nets that feed each endpoint alone.
$(CLUSTER_BUILD)/5_7_hold.odb: $(CLUSTER_BUILD)/5_7_hold.odb.sha256 | $(CLUSTER_BUILD)/5_6_slew.odb
	$(call cluster_stage,$(CLUSTER_BUILD)/5_6_slew.odb,flow/cluster/eco_path_hold.tcl)
	grep -E "^((before|after) eco|(SS|FF) setup|eco:|router violations|unrouted nets)" $(CLUSTER_LOG_DIR)/5_7_hold.log

$(CLUSTER_BUILD)/final.odb: $(CLUSTER_BUILD)/final.odb.sha256 | $(CLUSTER_BUILD)/5_7_hold.odb
	$(call cluster_stage,$(CLUSTER_BUILD)/5_7_hold.odb,flow/cluster/final.tcl)
	grep -E "^((SS|FF) setup|clock latency|final:)" $(CLUSTER_LOG_DIR)/final.log

# The partition's GDS is merged in for its cell. The .lyt finds its LEFs from the DEF's folder.
$(CLUSTER_BUILD)/final.gds: $(CLUSTER_BUILD)/final.gds.sha256 | $(CLUSTER_BUILD)/final.odb $(PARTITION_GDS)
	start=$$SECONDS
	lefs=$$(tclsh <<< 'source $(CLUSTER_VARS); puts [concat $$env(TECH_LEF) $$env(SC_LEF) $$env(ADDITIONAL_LEFS)]')
	cells=$$(tclsh <<< 'source $(CLUSTER_VARS); puts $$env(GDS_FILES)')
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(CLUSTER_BUILD)/klayout.lyt --lef-files $$lefs $(PARTITION_LEF) --reference-dir $(CLUSTER_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pcv_cluster -rd in_def=$(CLUSTER_BUILD)/final.def \
	  -rd in_files="$$cells $(PARTITION_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(CLUSTER_BUILD)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER_LOG_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(CLUSTER_LOG_DIR)/final_gds.log; rm -f $@; exit 1; }
	! grep -iE 'error|warning' $(CLUSTER_LOG_DIR)/final_gds.log | grep -vE 'DEF UNITS does not match|Matches GDS_ALLOW_EMPTY' \
	  || { rm -f $@; exit 1; }
	echo "final_gds $$((SECONDS - start)) s" >> $(CLUSTER_LOG_DIR)/runtime.log
