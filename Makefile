SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.ONESHELL:
.DELETE_ON_ERROR:

THREADS := 8
PARTITION := build/pcv_partition
LOGS := $(PARTITION)/logs
OPENROAD := openroad -no_init -exit -threads $(THREADS)
SIGNOFF := signoff run -j $(THREADS)

PARTITION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcv_partition.json"))["files"]))')
PARTITION_SDC := constraints/partition_flow.sdc
TIMING_INPUTS := $(PARTITION_SDC) constraints/partition_common.sdc /opt/signoff/sdc.tcl
FLOW_VARS := $(PARTITION)/flow_vars.tcl
ECO_ROUTING := flow/scripts/eco_common.tcl flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl

# synthesis by ORFS
# The platform assigns DONT_USE_CELLS, so only make's command line can add DFFHQx4, which has no scan twin.
ORFS_WORK := $(PARTITION)/orfs
ORFS_DESIGN := asap7/pcv_partition/base
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/partition/config.mk \
  WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(THREADS) \
  VERILOG_FILES="$(PARTITION_RTL)" \
  SDC_FILE=$(PARTITION_SDC) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# content stamps
# Each stage keeps the sha256 of its input files and settings in OUTPUT.sha256, which is rewritten only
# when the sum changes, and the output depends on that file alone. A stage's sum takes in the sum of the
# stage before it, so a change reaches every later stage, while a touched file or a fresh checkout of the
# same content rebuilds nothing that exists.
# $(call stamp,OUTPUT,INPUT FILES,SETTINGS)
stamp = $(strip $(shell \
  mkdir -p $(dir $(1)); \
  sum=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
  [ "$$sum" = "$$(cat $(1).sha256 2>/dev/null)" ] || echo $$sum > $(1).sha256; \
  echo $$sum))

OPENROAD_VERSION := $(shell openroad -version)
SYNTH_SUM := $(call stamp,$(PARTITION)/1_synth.v,$(PARTITION_RTL) flow/partition/config.mk,$(ORFS) $(shell yosys -V | tr -d ,))
FLOORPLAN_SUM := $(call stamp,$(PARTITION)/2_floorplan.odb,flow/scripts/common.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/partition/floorplan.tcl,$(SYNTH_SUM) $(OPENROAD_VERSION))
PDN_SUM := $(call stamp,$(PARTITION)/2_pdn.odb,flow/scripts/common.tcl flow/scripts/pdn.tcl flow/partition/pdn.tcl,$(FLOORPLAN_SUM))
PLACE_SUM := $(call stamp,$(PARTITION)/3_place.odb,flow/scripts/common.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/partition/place.tcl $(TIMING_INPUTS),$(PDN_SUM))
PICTURE_SUM := $(call stamp,$(PARTITION)/place.png,flow/scripts/picture.py,$(PLACE_SUM) $(shell klayout -v))
CTS_SUM := $(call stamp,$(PARTITION)/4_cts.odb,flow/scripts/common.tcl flow/scripts/cts.tcl flow/partition/cts.tcl flow/partition/repair.tcl scripts/clock_report.tcl $(TIMING_INPUTS),$(PLACE_SUM))
GRT_SUM := $(call stamp,$(PARTITION)/5_1_grt.odb,flow/scripts/common.tcl flow/scripts/global_route.tcl flow/partition/route.tcl flow/partition/repair.tcl scripts/clock_report.tcl $(TIMING_INPUTS),$(CTS_SUM))
ROUTE_SUM := $(call stamp,$(PARTITION)/5_2_route.odb,flow/scripts/common.tcl flow/scripts/detail_route.tcl flow/partition/route.tcl,$(GRT_SUM))
ECO_SUM := $(call stamp,$(PARTITION)/5_3_eco.odb,flow/scripts/common.tcl flow/scripts/eco.tcl $(ECO_ROUTING) flow/partition/route.tcl flow/partition/eco.tcl $(TIMING_INPUTS) constraints/partition_eco.sdc,$(ROUTE_SUM))
HOLD_SUM := $(call stamp,$(PARTITION)/5_4_hold.odb,flow/scripts/common.tcl flow/scripts/eco.tcl $(ECO_ROUTING) flow/partition/route.tcl flow/partition/eco_hold.tcl $(TIMING_INPUTS) constraints/partition_eco.sdc,$(ECO_SUM))
FINAL_SUM := $(call stamp,$(PARTITION)/final.odb,flow/scripts/common.tcl flow/scripts/final.tcl flow/scripts/finish.tcl scripts/clock_report.tcl $(TIMING_INPUTS),$(HOLD_SUM))
GDS_SUM := $(call stamp,$(PARTITION)/final.gds,$(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py,$(FINAL_SUM) $(shell klayout -v))
LEF_SUM := $(call stamp,$(PARTITION)/pcv_partition.lef,flow/scripts/common.tcl flow/scripts/abstract.tcl,$(FINAL_SUM))
VIEW_CORNERS := SS TT FF
VIEW_SUMS := $(foreach corner,$(VIEW_CORNERS),$(call stamp,$(PARTITION)/pcv_partition_$(corner).lib,flow/scripts/common.tcl flow/scripts/timing_view.tcl $(TIMING_INPUTS),$(FINAL_SUM) $(corner)))
LATENCY_SUMS := $(foreach corner,SS FF,$(call stamp,$(PARTITION)/register_latency_$(corner).tcl,flow/scripts/common.tcl flow/scripts/register_latency.tcl $(TIMING_INPUTS),$(FINAL_SUM) $(corner)))
ROUTE_PICTURE_SUM := $(call stamp,$(PARTITION)/route.png,flow/scripts/route_picture.py,$(FINAL_SUM) $(shell klayout -v))

# A constraint that matches nothing is only a warning in OpenSTA, so the stage logs are searched for it.
# The ECO stage routes again after a pin without access (DRT-1231), and the cluster's ECO stages after
# routing rounds that end with shorts against the power grid (FLW-1802, flow/cluster/power_shorts.tcl).
# A router that still fails stops the stage with an error that ends the session, so those two errors
# alone are left out.
check_log = ! grep -E '\[ERROR|\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1) | grep -v -E 'ERROR (DRT-1231|FLW-1802)'

.PHONY: all synth floorplan pdn place picture cts grt route eco eco-hold final gds views route-picture ci-flow check-floorplan test clean

all: place picture gds views route-picture

synth: $(PARTITION)/1_synth.v
floorplan: $(PARTITION)/2_floorplan.odb
pdn: $(PARTITION)/2_pdn.odb
place: $(PARTITION)/3_place.odb
picture: $(PARTITION)/place.png
cts: $(PARTITION)/4_cts.odb
grt: $(PARTITION)/5_1_grt.odb
route: $(PARTITION)/5_2_route.odb
eco: $(PARTITION)/5_3_eco.odb
eco-hold: $(PARTITION)/5_4_hold.odb
final: $(PARTITION)/final.odb
gds: $(PARTITION)/final.gds
views: $(PARTITION)/pcv_partition.lef $(foreach corner,$(VIEW_CORNERS),$(PARTITION)/pcv_partition_$(corner).lib) \
  $(foreach corner,SS FF,$(PARTITION)/register_latency_$(corner).tcl)
route-picture: $(PARTITION)/route.png

$(PARTITION)/1_synth.v: $(PARTITION)/1_synth.v.sha256
	mkdir -p $(LOGS)
	start=$$SECONDS
	$(ORFS) clean_synth > $(LOGS)/1_synth.log
	$(ORFS) do-yosys-canonicalize do-yosys vars >> $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_WORK)/objects/$(ORFS_DESIGN)/vars.tcl $(FLOW_VARS)
	cp $(ORFS_WORK)/results/$(ORFS_DESIGN)/1_2_yosys.v $@
	awk '/^ +[0-9]+ +[0-9.E+]+ +cells$$/ { cells = $$1 } END { print "synthesized cells:", cells }' \
	  $(ORFS_WORK)/reports/$(ORFS_DESIGN)/synth_stat.txt | tee -a $(LOGS)/1_synth.log
	echo "1_synth $$((SECONDS - start)) s" >> $(LOGS)/runtime.log

# $(call openroad_stage,INPUT,SCRIPT,SETTINGS)
define openroad_stage
mkdir -p $(LOGS)
start=$$SECONDS
log=$(LOGS)/$(basename $(notdir $@)).log
STAGE_INPUT=$(1) STAGE_OUTPUT=$@ STAGE_SETTINGS=$(3) FLOW_VARS=$(FLOW_VARS) PARTITION_SDC=$(PARTITION_SDC) \
  $(OPENROAD) $(2) > $$log 2>&1 || { tail -20 $$log; rm -f $@; exit 1; }
$(call check_log,$$log) || { rm -f $@; exit 1; }
echo "$(basename $(notdir $@)) $$((SECONDS - start)) s" >> $(LOGS)/runtime.log
endef

$(PARTITION)/2_floorplan.odb: $(PARTITION)/2_floorplan.odb.sha256 | $(PARTITION)/1_synth.v
	$(call openroad_stage,$(PARTITION)/1_synth.v,flow/scripts/floorplan.tcl,flow/partition/floorplan.tcl)
	grep "^floorplan:" $(LOGS)/2_floorplan.log

$(PARTITION)/2_pdn.odb: $(PARTITION)/2_pdn.odb.sha256 | $(PARTITION)/2_floorplan.odb
	$(call openroad_stage,$(PARTITION)/2_floorplan.odb,flow/scripts/pdn.tcl,flow/partition/pdn.tcl)

$(PARTITION)/3_place.odb: $(PARTITION)/3_place.odb.sha256 | $(PARTITION)/2_pdn.odb
	$(call openroad_stage,$(PARTITION)/2_pdn.odb,flow/scripts/place.tcl,flow/partition/place.tcl)
	grep -E "^(worst slack|tns|placed:|threshold)" $(LOGS)/3_place.log

$(PARTITION)/place.png: $(PARTITION)/place.png.sha256 | $(PARTITION)/3_place.odb
	$(OPENROAD) <(echo "read_db $(PARTITION)/3_place.odb; write_def $(PARTITION)/3_place.def") > $(LOGS)/picture.log
	lefs=$$(tclsh <<< 'source $(FLOW_VARS); puts [concat $$env(TECH_LEF) $$env(SC_LEF) $$env(ADDITIONAL_LEFS)]')
	klayout -zz -rd def_file=$(PARTITION)/3_place.def -rd png=$@ -rd lefs="$$lefs" \
	  -r flow/scripts/picture.py >> $(LOGS)/picture.log 2>&1

$(PARTITION)/4_cts.odb: $(PARTITION)/4_cts.odb.sha256 | $(PARTITION)/3_place.odb
	$(call openroad_stage,$(PARTITION)/3_place.odb,flow/scripts/cts.tcl,flow/partition/cts.tcl)
	grep -E "^((before|after) repair|worst slack|tns|clock latency|memory clock|placed:)" $(LOGS)/4_cts.log

# The congestion picture needs Qt, which runs without a display only offscreen.
$(PARTITION)/5_1_grt.odb: $(PARTITION)/5_1_grt.odb.sha256 | $(PARTITION)/4_cts.odb
	export QT_QPA_PLATFORM=offscreen
	$(call openroad_stage,$(PARTITION)/4_cts.odb,flow/scripts/global_route.tcl,flow/partition/route.tcl)
	grep -E "^((before|after) repair|worst slack|tns|clock latency|Total +[0-9])" $(LOGS)/5_1_grt.log

$(PARTITION)/5_2_route.odb: $(PARTITION)/5_2_route.odb.sha256 | $(PARTITION)/5_1_grt.odb
	$(call openroad_stage,$(PARTITION)/5_1_grt.odb,flow/scripts/detail_route.tcl,flow/partition/route.tcl)
	grep -E "^(router violations|antenna violations|unrouted nets)" $(LOGS)/5_2_route.log

$(PARTITION)/5_3_eco.odb: $(PARTITION)/5_3_eco.odb.sha256 | $(PARTITION)/5_2_route.odb
	$(call openroad_stage,$(PARTITION)/5_2_route.odb,flow/scripts/eco.tcl,flow/partition/eco.tcl)
	grep -E "^((before|after) eco|worst slack|tns|eco:|router violations|unrouted nets)" $(LOGS)/5_3_eco.log

# a second round on the first round's extraction
$(PARTITION)/5_4_hold.odb: $(PARTITION)/5_4_hold.odb.sha256 | $(PARTITION)/5_3_eco.odb
	$(call openroad_stage,$(PARTITION)/5_3_eco.odb,flow/scripts/eco.tcl,flow/partition/eco_hold.tcl)
	grep -E "^((before|after) eco|worst slack|tns|eco:|router violations|unrouted nets)" $(LOGS)/5_4_hold.log

$(PARTITION)/final.odb: $(PARTITION)/final.odb.sha256 | $(PARTITION)/5_4_hold.odb
	$(call openroad_stage,$(PARTITION)/5_4_hold.odb,flow/scripts/final.tcl,)
	grep -E "^(worst slack|tns|clock latency|final:)" $(LOGS)/final.log

# The .lyt finds its LEFs from the DEF's folder, and a DEF streamed from elsewhere loses its vias. The
# memories have no layout and stay empty cells.
$(PARTITION)/final.gds: $(PARTITION)/final.gds.sha256 | $(PARTITION)/final.odb
	start=$$SECONDS
	lefs=$$(tclsh <<< 'source $(FLOW_VARS); puts [concat $$env(TECH_LEF) $$env(SC_LEF) $$env(ADDITIONAL_LEFS)]')
	cells=$$(tclsh <<< 'source $(FLOW_VARS); puts $$env(GDS_FILES)')
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(PARTITION)/klayout.lyt --lef-files $$lefs --reference-dir $(PARTITION)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pcv_partition -rd in_def=$(PARTITION)/final.def \
	  -rd in_files="$$cells" -rd seal_file= -rd layer_map= -rd tech_file=$(PARTITION)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/final_gds.log 2>&1 || { tail -20 $(LOGS)/final_gds.log; rm -f $@; exit 1; }
	! grep -iE 'error|warning' $(LOGS)/final_gds.log | grep -vE 'DEF UNITS does not match|Matches GDS_ALLOW_EMPTY' \
	  || { rm -f $@; exit 1; }
	echo "final_gds $$((SECONDS - start)) s" >> $(LOGS)/runtime.log

# views for the cluster
$(PARTITION)/pcv_partition.lef: $(PARTITION)/pcv_partition.lef.sha256 | $(PARTITION)/final.odb
	$(call openroad_stage,$(PARTITION)/final.odb,flow/scripts/abstract.tcl,)

$(PARTITION)/pcv_partition_%.lib: $(PARTITION)/pcv_partition_%.lib.sha256 | $(PARTITION)/final.odb
	export VIEW_CORNER=$*
	$(call openroad_stage,$(PARTITION)/final.odb,flow/scripts/timing_view.tcl,)

# the routed tree's register latency and the hold that the derates take from the inputs, for the cluster
$(PARTITION)/register_latency_%.tcl: $(PARTITION)/register_latency_%.tcl.sha256 | $(PARTITION)/final.odb
	export VIEW_CORNER=$*
	$(call openroad_stage,$(PARTITION)/final.odb,flow/scripts/register_latency.tcl,)
	grep "^register latency" $(LOGS)/register_latency_$*.log

$(PARTITION)/route.png: $(PARTITION)/route.png.sha256 | $(PARTITION)/final.odb
	lefs=$$(tclsh <<< 'source $(FLOW_VARS); puts [concat $$env(TECH_LEF) $$env(SC_LEF) $$env(ADDITIONAL_LEFS)]')
	klayout -zz -rd def_file=$(PARTITION)/final.def -rd png=$@ -rd lefs="$$lefs" \
	  -r flow/scripts/route_picture.py > $(LOGS)/route_picture.log 2>&1

# CI takes the partition through placement
ci-flow: place

# Floorplan and scan targets on the placed partition. A copy damaged by tests/cases must fail.
check-floorplan: place
	CHECK_DATABASE=$(PARTITION)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) <(echo "read_db $(PARTITION)/3_place.odb; source tests/cases/floorplan_damage.tcl; write_db $(PARTITION)/damaged.odb") \
	  > $(LOGS)/damage.log
	if CHECK_DATABASE=$(PARTITION)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_damaged.log; then
	  echo "check_floorplan passed a damaged floorplan" >&2
	  exit 1
	fi
	grep '^FAIL' $(LOGS)/check_damaged.log
	test $$(grep -c '^FAIL' $(LOGS)/check_damaged.log) -eq 4

# cluster synthesis by ORFS
# pcv_partition stays a black box without views until the partition is hardened. DONT_USE_CELLS repeats
# the partition's list.
CLUSTER := build/pcv_cluster
CLUSTER_LOGS := $(CLUSTER)/logs
CLUSTER_NETLIST := $(CLUSTER)/1_synth.v
CLUSTER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcv_cluster.json"))["files"]))')
CLUSTER_WORK := $(CLUSTER)/orfs
CLUSTER_DESIGN := asap7/pcv_cluster/base
CLUSTER_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/cluster/config.mk \
  WORK_HOME=$(CLUSTER_WORK) \
  NUM_CORES=$(THREADS) \
  VERILOG_FILES="$(CLUSTER_RTL)" \
  SDC_FILE=constraints/cluster_flow.sdc \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
CLUSTER_SYNTH_SUM := $(call stamp,$(CLUSTER_NETLIST),$(CLUSTER_RTL) flow/cluster/config.mk flow/cluster/canonicalize.tcl,$(CLUSTER_ORFS) $(shell yosys -V | tr -d ,))
PARTITIONS := $(shell sed -n 's/.*int PARTITIONS = \([0-9]*\);/\1/p' rtl/pcv_pkg.sv)

.PHONY: synth-cluster
synth-cluster: $(CLUSTER_NETLIST)

# Cells are counted over the hierarchy, partitions excluded. The target fails unless the netlist holds
# one instance of each partition and one reset register for each partition and for the top.
$(CLUSTER_NETLIST): $(CLUSTER_NETLIST).sha256
	mkdir -p $(CLUSTER_LOGS)
	start=$$SECONDS
	$(CLUSTER_ORFS) clean_synth > $(CLUSTER_LOGS)/1_synth.log
	$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys vars >> $(CLUSTER_LOGS)/1_synth.log 2>&1 || { tail -20 $(CLUSTER_LOGS)/1_synth.log; exit 1; }
	cp $(CLUSTER_WORK)/objects/$(CLUSTER_DESIGN)/vars.tcl $(CLUSTER)/flow_vars.tcl
	cp $(CLUSTER_WORK)/results/$(CLUSTER_DESIGN)/1_2_yosys.v $@
	awk '/^=== design hierarchy ===/ { hierarchy = 1 }
	  hierarchy && $$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /^(DFF|SDF)/) flops += $$1 }
	  END { print "synthesized cells:", cells + 0, "flops:", flops + 0; exit cells == 0 }' \
	  $(CLUSTER_WORK)/reports/$(CLUSTER_DESIGN)/synth_stat.txt | tee -a $(CLUSTER_LOGS)/1_synth.log
	partitions=$$(grep -c '^  pcv_partition ' $@ || true)
	resets=$$(awk '/^module .pcv_reset_sync/, /^endmodule/' $@ | grep -c '^  DFF' || true)
	echo "partition instances: $$partitions, reset registers: $$resets" | tee -a $(CLUSTER_LOGS)/1_synth.log
	test "$$partitions" -eq $(PARTITIONS) -a "$$resets" -eq $$(($(PARTITIONS) + 1))
	echo "1_synth $$((SECONDS - start)) s" >> $(CLUSTER_LOGS)/runtime.log

# cluster back end, read only for its own goals
ifneq ($(filter cluster-% signoff-cluster,$(MAKECMDGOALS)),)
include flow/cluster/rules.mk
endif

# what CI runs, in as many jobs as make is given
.PHONY: lock bench-partition bench-cluster early-partition early-cluster

lock:
	signoff lock

bench-partition: lock
	$(SIGNOFF) signoff/pcv_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_partition

bench-cluster: lock
	$(SIGNOFF) signoff/pcv_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_cluster

early-partition: ci-flow
	$(SIGNOFF) signoff/pcv_partition.toml --early $(PARTITION)/3_place.odb

early-cluster: $(CLUSTER_NETLIST)
	$(SIGNOFF) signoff/pcv_cluster.toml --early $(CLUSTER_NETLIST) --out $(CLUSTER)/early

# own checks, of what signoff does not measure
# Each must also fail once on its damaged input: a table RAM whose cfg_held has no reset, and a chain
# description with one flop moved from chain 7 to chain 8. The scan check builds no stage. It takes the
# final netlist, else the latest database of the back end, whose netlist it writes itself.
OWNCHECK := build/owncheck
SCAN_SOURCES := $(PARTITION)/final.v $(PARTITION)/final.odb $(PARTITION)/5_2_route.odb $(PARTITION)/5_1_grt.odb \
  $(PARTITION)/4_cts.odb $(PARTITION)/3_place.odb

.PHONY: reset-xcheck scan-shift

reset-xcheck:
	mkdir -p $(OWNCHECK)
	scripts/reset_xcheck.sh
	if scripts/reset_xcheck.sh -o $(OWNCHECK)/reset_xcheck_case -p rtl/pcv_table_ram.sv=tests/cases/table_ram_no_held_reset.sed \
	    pcv_partition > $(OWNCHECK)/reset_xcheck_case.log; then
	  echo "reset_xcheck passed a partition without the cfg_held reset" >&2
	  exit 1
	fi
	grep '^FAIL pcv_partition: .*, first cfg_held$$' $(OWNCHECK)/reset_xcheck_case.log

scan-shift: place
	mkdir -p $(OWNCHECK)
	python3 scripts/scan_shift.py $(SCAN_SOURCES)
	awk -f tests/cases/scan_chains_shifted.awk $(PARTITION)/scan_chains.txt > $(OWNCHECK)/scan_chains_shifted.txt
	touch -r $(PARTITION)/scan_chains.txt $(OWNCHECK)/scan_chains_shifted.txt
	if python3 scripts/scan_shift.py --chains $(OWNCHECK)/scan_chains_shifted.txt --work $(OWNCHECK)/scan_shift_case \
	    $(SCAN_SOURCES) > $(OWNCHECK)/scan_shift_case.log; then
	  echo "scan_shift passed a description with a flop in the wrong chain" >&2
	  exit 1
	fi
	grep '^FAIL chain' $(OWNCHECK)/scan_shift_case.log
	test "$$(grep -o '^FAIL chain [0-9]*' $(OWNCHECK)/scan_shift_case.log | xargs)" = "FAIL chain 7 FAIL chain 8"

# sign-off of both levels, then flat timing across the hierarchy from their netlists and parasitics
# Flat timing must also fail once on partition parasitics with every capacitance twenty times too large.
FLAT ?= build/flat
FLAT_RUNS := SS-func SS-shift FF-func FF-shift
# sign-off folders that flat timing reads; revision B names its own (cluster-b-flat-timing)
FLAT_CLUSTER_OUT ?= build/signoff/pcv_cluster
FLAT_PARTITION_OUT ?= build/signoff/pcv_partition

.PHONY: signoff signoff-partition signoff-cluster flat-timing

signoff-partition: all
	$(SIGNOFF) signoff/pcv_partition.toml

signoff-cluster: cluster-gds
	$(SIGNOFF) signoff/pcv_cluster.toml

# both levels at both revisions, their sign-off, the own checks and the hand-off views, from a clean build
signoff:
	scripts/signoff_all.sh

flat-timing:
	mkdir -p $(FLAT)/damaged/parasitics
	ln -sfn $(CURDIR)/$(FLAT_PARTITION_OUT)/layout $(FLAT)/damaged/layout
	awk -f tests/cases/spef_heavy.awk $(FLAT_PARTITION_OUT)/parasitics/SS.spef > $(FLAT)/damaged/parasitics/SS.spef
	for run in $(FLAT_RUNS) damaged; do
	  partition=$(FLAT_PARTITION_OUT) corner=$${run%-*} mode=$${run#*-}
	  [ $$run = damaged ] && partition=$(FLAT)/damaged corner=SS mode=func
	  FLAT_CLUSTER=$(FLAT_CLUSTER_OUT) FLAT_PARTITION=$$partition FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    FLOW_VARS=$(FLOW_VARS) sta -no_init -exit -threads 2 scripts/flat_timing.tcl > $(FLAT)/$$run.log 2>&1 &
	done
	wait
	grep -h -E '^(worst|ports|PASS|FAIL)' $(addprefix $(FLAT)/,$(addsuffix .log,$(FLAT_RUNS)))
	if ! grep -q '^FAIL flat timing' $(FLAT)/damaged.log; then
	  echo "flat_timing passed a partition with heavy parasitics" >&2
	  exit 1
	fi
	test $$(grep -l '^PASS flat timing' $(addprefix $(FLAT)/,$(addsuffix .log,$(FLAT_RUNS))) | wc -l) -eq 4

# every chain of the cluster, through the partitions' own netlists
CLUSTER_SCAN_SOURCES := $(CLUSTER)/final.v $(CLUSTER)/final.odb $(CLUSTER)/5_2_route.odb $(CLUSTER)/5_1_grt.odb \
  $(CLUSTER)/4_cts.odb $(CLUSTER)/3_place.odb
CLUSTER_SCAN := python3 scripts/scan_shift.py --level cluster $(CLUSTER_SCAN_SOURCES) \
  --partition $(SCAN_SOURCES) --partition-chains $(PARTITION)/scan_chains.txt

.PHONY: scan-shift-cluster

scan-shift-cluster:
	mkdir -p $(OWNCHECK)
	$(CLUSTER_SCAN) --chains $(CLUSTER)/scan_chains.txt --work $(OWNCHECK)/scan_shift_cluster
	awk -f tests/cases/cluster_chains_moved.awk $(CLUSTER)/scan_chains.txt > $(OWNCHECK)/cluster_chains_moved.txt
	touch -r $(CLUSTER)/scan_chains.txt $(OWNCHECK)/cluster_chains_moved.txt
	if $(CLUSTER_SCAN) --chains $(OWNCHECK)/cluster_chains_moved.txt --work $(OWNCHECK)/scan_shift_cluster_case \
	    > $(OWNCHECK)/scan_shift_cluster_case.log; then
	  echo "scan_shift passed a cluster description with a flop in the wrong chain" >&2
	  exit 1
	fi
	grep '^FAIL chain' $(OWNCHECK)/scan_shift_cluster_case.log
	test "$$(grep -o '^FAIL chain [0-9]*' $(OWNCHECK)/scan_shift_cluster_case.log | xargs)" = "FAIL chain 160 FAIL chain 161"

# clock-pin slew at TT on the final databases and their extraction, in the functional constraints
# These goals build nothing. Revision B reads revision B's partition views at 943 ps.
CLOCK_REPORT_THREADS := 2
CLOCK_REPORTS := partition partition-b cluster cluster-b

# $(call clock_slew,LOG,LEVEL,DATABASE,FLOW VARS,PARTITION VIEWS,PERIOD)
clock_slew = CLOCK_LEVEL=$(2) CLOCK_DATABASE=$(3) CLOCK_SDC=constraints/$(2)_func.sdc FLOW_VARS=$(4) \
  $(if $(5),PARTITION_VIEWS=$(5)) $(if $(6),CORE_PERIOD=$(6)) \
  openroad -no_init -exit -threads $(CLOCK_REPORT_THREADS) scripts/clock_slew.tcl > $(1) 2>&1

# $(call clock_report,NAME,LEVEL,FOLDER,FLOW VARS,PARTITION VIEWS,PERIOD)
define clock_report
mkdir -p $(OWNCHECK)
log=$(OWNCHECK)/clock_slew_$(1).log
status=0
$(call clock_slew,$$log,$(2),$(3)/final.odb,$(4),$(5),$(6)) || status=$$?
grep -E '^(clock-pin slew|  over|PASS|FAIL)' $$log || tail -20 $$log
test $$status -eq 0 && grep -q '^PASS clock-pin slew' $$log
endef

.PHONY: clock-report clock-report-cases $(addprefix clock-report-,$(CLOCK_REPORTS))

clock-report: $(addprefix clock-report-,$(CLOCK_REPORTS))

clock-report-partition:
	$(call clock_report,partition,partition,$(PARTITION),$(FLOW_VARS),,)

clock-report-partition-b:
	$(call clock_report,partition_b,partition,$(PARTITION_B),$(B_FLOW_VARS),,943)

clock-report-cluster:
	$(call clock_report,cluster,cluster,$(CLUSTER),$(CLUSTER)/flow_vars.tcl,$(PARTITION),)

clock-report-cluster-b:
	$(call clock_report,cluster_b,cluster,build/pcv_cluster_b,build/pcv_cluster_b/flow_vars.tcl,$(PARTITION_B),943)

# The report must fail on damaged extractions: the partition's with every capacitance twenty times too
# large, at its registers, clock gates and memories; the cluster's with the nets into the partitions'
# clock pins a hundred times too heavy, at those pins; and the partition's without the clock tree's nets.
# $(call clock_case,NAME,LEVEL,FOLDER,FLOW VARS,PARTITION VIEWS,AWK CASE,EXPECTED LINE,COUNT)
define clock_case
work=$(OWNCHECK)/clock_slew_$(1)
mkdir -p $$work
ln -sfn $(CURDIR)/$(3)/final.odb $$work/final.odb
awk -f tests/cases/$(6) $(3)/final.spef > $$work/final.spef
status=0
$(call clock_slew,$$work.log,$(2),$$work/final.odb,$(4),$(5),) || status=$$?
grep -E '^(clock-pin slew|FAIL|PASS)' $$work.log || tail -20 $$work.log
if [ $$status -eq 0 ]; then
  echo "clock_slew passed $(3) with tests/cases/$(6)" >&2
  exit 1
fi
test $$(grep -cE '$(7)' $$work.log) -eq $(8)
endef

clock-report-cases:
	$(call clock_case,heavy_partition,partition,$(PARTITION),$(FLOW_VARS),,spef_heavy.awk,^clock-pin slew at TT.* [1-9][0-9]* of [0-9]+ pins over,3)
	$(call clock_case,partition_pins_cluster,cluster,$(CLUSTER),$(CLUSTER)/flow_vars.tcl,$(PARTITION),spef_partition_clock_heavy.awk,^clock-pin slew at TT. partitions:.* [1-9][0-9]* of [0-9]+ pins over,1)
	$(call clock_case,dropped_partition,partition,$(PARTITION),$(FLOW_VARS),,spef_clock_nets_dropped.awk,^FAIL clock-pin slew: [0-9]+ clock pins with no parasitics,1)

test: bench-partition bench-cluster ci-flow early-partition early-cluster check-floorplan reset-xcheck scan-shift

clean:
	rm -rf $(PARTITION) $(FLAT) build/signoff/ci_partition build/signoff/ci_cluster build/signoff/pcv_partition.early $(CLUSTER)
include eco/rules.mk
include eco/cluster_rules.mk
include scripts/targets.mk
include flow/handoff.mk
