# hand-off views of both levels at both revisions
# A level's views are written from its final layout, which is named by path and never as a prerequisite,
# so that no goal here starts the place and route flow. make all, partition-b, cluster-gds and cluster-b
# build the layouts, and HANDOFF_FROM_* can point at a layout built elsewhere.
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)

CLUSTER_B ?= build/pcv_cluster_b
HANDOFF_FROM_PARTITION ?= $(PARTITION)
HANDOFF_FROM_PARTITION_B ?= $(PARTITION_B)
HANDOFF_FROM_CLUSTER ?= $(CLUSTER)
HANDOFF_FROM_CLUSTER_B ?= $(CLUSTER_B)

REVISION_A_PERIOD := 980
REVISION_B_PERIOD := 943
FABRIC_PERIOD := 2000
SHIFT_PERIOD := 10000
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 2
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(HANDOFF_THREADS)
PARTITION_CONSTRAINTS := $(wildcard constraints/partition_*.sdc) /opt/signoff/sdc.tcl
CLUSTER_CONSTRAINTS := $(wildcard constraints/cluster_*.sdc) /opt/signoff/sdc.tcl
CHECK_HANDOFF := scripts/check_handoff.py scripts/check_handoff.tcl

# $(call handoff_session,LOG,SCRIPT,SETTINGS)
define handoff_session
mkdir -p $(dir $(1)) $(@D)
start=$$SECONDS
$(3) $(HANDOFF_OPENROAD) $(2) > $(1) 2>&1 || { tail -20 $(1); rm -f $@; exit 1; }
$(call check_log,$(1)) || { rm -f $@; exit 1; }
echo "$(basename $(notdir $(1))) $$((SECONDS - start)) s" >> $(dir $(1))runtime.log
endef

# $(call handoff_level,ID,FOLDER,FROM,DESIGN,PERIOD,PARTITION_ID)
# The views go to FOLDER/handoff, from the final layout in FROM. A cluster names the partition level
# whose views it loads.
define handoff_level
$(1)_FOLDER := $(2)
$(1)_HANDOFF_SETTINGS := FLOW_VARS=$(3)/flow_vars.tcl STAGE_INPUT=$(3)/final.odb CORE_PERIOD=$(5) \
  HANDOFF_PREFIX=$(2)/handoff/$(4) HANDOFF_CORNERS="$(HANDOFF_CORNERS)"
$(1)_HANDOFF_VIEWS := $(2)/handoff/$(4).gds $(2)/handoff/$(4).lef $(2)/handoff/$(4).v \
  $(HANDOFF_CORNERS:%=$(2)/handoff/$(4)_%.lib) $(HANDOFF_CORNERS:%=$(2)/handoff/$(4)_%.spef) \
  $(HANDOFF_MODES:%=$(2)/handoff/$(4)_%.sdc)

$(1)_HANDOFF_INPUT_SUM := $$(call stamp,$(2)/handoff_work/input,$(3)/final.odb $(3)/final.spef $(3)/final.gds $(3)/final.def $(3)/flow_vars.tcl,$(OPENROAD_VERSION))
$(1)_HANDOFF_NETLIST_SUM := $$(call stamp,$(2)/handoff_work/$(4).v,flow/scripts/common.tcl flow/handoff/netlist.tcl,$$($(1)_HANDOFF_INPUT_SUM) $$($(1)_HANDOFF_SETTINGS))
$(1)_HANDOFF_LEF_SUM := $$(call stamp,$(2)/handoff_work/$(4).lef,flow/scripts/common.tcl flow/scripts/abstract.tcl,$$($(1)_HANDOFF_INPUT_SUM) $$($(1)_HANDOFF_SETTINGS))
$(1)_HANDOFF_GDS_SUM := $$(call stamp,$(2)/handoff_work/$(4).gds,,$$($(1)_HANDOFF_INPUT_SUM))

$(2)/handoff/$(4).v $(HANDOFF_CORNERS:%=$(2)/handoff/$(4)_%.spef) &: $(2)/handoff_work/$(4).v.sha256
	test -f $(3)/final.odb || { echo "no final layout in $(3)" >&2; exit 1; }
	$$(call handoff_session,$(2)/logs/handoff_netlist.log,flow/handoff/netlist.tcl,$$($(1)_HANDOFF_SETTINGS))

$(2)/handoff/$(4).lef: $(2)/handoff_work/$(4).lef.sha256
	test -f $(3)/final.odb || { echo "no final layout in $(3)" >&2; exit 1; }
	$$(call handoff_session,$(2)/logs/handoff_lef.log,flow/scripts/abstract.tcl,$$($(1)_HANDOFF_SETTINGS) STAGE_OUTPUT=$$@)

$(2)/handoff/$(4).gds: $(2)/handoff_work/$(4).gds.sha256
	mkdir -p $$(@D)
	cp $(3)/final.gds $$@

$(2)/handoff/$(4)_%.sdc: $(2)/handoff_work/$(4)_%.sdc.sha256 | $(2)/handoff/$(4).v $(if $(6),$(HANDOFF_CORNERS:%=$($(6)_FOLDER)/handoff/pcv_partition_%.lib))
	$$(call handoff_session,$(2)/logs/handoff_$$*.log,flow/handoff/constraints.tcl,$$($(1)_HANDOFF_SETTINGS) \
	  MODE_SDC=constraints/$(if $(6),cluster,partition)_$$*.sdc STAGE_OUTPUT=$$@ $(if $(6),PARTITION_VIEWS=$($(6)_FOLDER)/handoff))

$(2)/logs/handoff_check.log: $$($(1)_HANDOFF_VIEWS) $(CHECK_HANDOFF)
	$$$${PYTHON_EXE:?no python with klayout} scripts/check_handoff.py $(2)/handoff --design $(4) --def $(3)/final.def \
	  --clocks func:core_clk=$(5) shift:core_clk=$(SHIFT_PERIOD) $(if $(6),func:fabric_clk=$(FABRIC_PERIOD) shift:fabric_clk=$(SHIFT_PERIOD)) \
	  --flow-vars $(3)/flow_vars.tcl --work $(2)/handoff_work/check \
	  $(if $(6),--partition-views $($(6)_FOLDER)/handoff --blocks pcv_partition=$(PARTITIONS),--same-as $(3)) > $$@.part \
	  || { grep '^FAIL' $$@.part; exit 1; }
	mv $$@.part $$@
endef

# partition views, from the flow constraints, whose clock has no driving cell
# $(call handoff_partition_views,ID,FROM)
define handoff_partition_views
$(1)_HANDOFF_VIEW_SUMS := $(foreach corner,$(HANDOFF_CORNERS),$$(call stamp,$($(1)_FOLDER)/handoff_work/pcv_partition_$(corner).lib,flow/scripts/common.tcl flow/scripts/timing_view.tcl $(PARTITION_CONSTRAINTS),$$($(1)_HANDOFF_INPUT_SUM) $$($(1)_HANDOFF_SETTINGS) $(corner)))
$(1)_HANDOFF_SDC_SUMS := $(foreach mode,$(HANDOFF_MODES),$$(call stamp,$($(1)_FOLDER)/handoff_work/pcv_partition_$(mode).sdc,flow/scripts/common.tcl flow/handoff/constraints.tcl $(PARTITION_CONSTRAINTS),$$($(1)_HANDOFF_NETLIST_SUM) $(mode)))

$($(1)_FOLDER)/handoff/pcv_partition_%.lib: $($(1)_FOLDER)/handoff_work/pcv_partition_%.lib.sha256
	test -f $(2)/final.spef || { echo "no final extraction in $(2)" >&2; exit 1; }
	$$(call handoff_session,$($(1)_FOLDER)/logs/handoff_$$*.log,flow/scripts/timing_view.tcl,$$($(1)_HANDOFF_SETTINGS) \
	  VIEW_CORNER=$$* PARTITION_SDC=constraints/partition_flow.sdc STAGE_OUTPUT=$$@)
endef

# cluster views in func mode, each with the partition's view of its corner
# The cluster's constraints give the clock ports the port driver too, which the model would add to
# every arc, so the model reads a copy that leaves the clocks undriven.
# $(call handoff_cluster_views,ID,PARTITION_ID)
define handoff_cluster_views
$(1)_HANDOFF_VIEW_SUMS := $(foreach corner,$(HANDOFF_CORNERS),$$(call stamp,$($(1)_FOLDER)/handoff_work/pcv_cluster_$(corner).lib,flow/scripts/common.tcl flow/scripts/eco_common.tcl flow/cluster/common.tcl flow/handoff/cluster_view.tcl $(CLUSTER_CONSTRAINTS) $($(2)_FOLDER)/handoff_work/pcv_partition_$(corner).lib.sha256,$$($(1)_HANDOFF_NETLIST_SUM) $(corner)))
$(1)_HANDOFF_SDC_SUMS := $(foreach mode,$(HANDOFF_MODES),$$(call stamp,$($(1)_FOLDER)/handoff_work/pcv_cluster_$(mode).sdc,flow/scripts/common.tcl flow/handoff/constraints.tcl $(CLUSTER_CONSTRAINTS) $(HANDOFF_CORNERS:%=$($(2)_FOLDER)/handoff_work/pcv_partition_%.lib.sha256),$$($(1)_HANDOFF_NETLIST_SUM) $(mode)))

$($(1)_FOLDER)/handoff_work/model/cluster_func.sdc: constraints/cluster_func.sdc constraints/cluster_common.sdc
	mkdir -p $$(@D)
	cp constraints/cluster_func.sdc constraints/cluster_common.sdc $$(@D)/
	sed -i 's/^\(set_driving_cell .*\) \[all_inputs\]$$$$/\1 [all_inputs -no_clocks]/' $$(@D)/cluster_common.sdc
	grep -q 'all_inputs -no_clocks' $$(@D)/cluster_common.sdc

$($(1)_FOLDER)/handoff/pcv_cluster_%.lib: $($(1)_FOLDER)/handoff_work/pcv_cluster_%.lib.sha256 | $($(1)_FOLDER)/handoff/pcv_cluster.v \
  $($(2)_FOLDER)/handoff/pcv_partition_%.lib $($(1)_FOLDER)/handoff_work/model/cluster_func.sdc
	$$(call handoff_session,$($(1)_FOLDER)/logs/handoff_$$*.log,flow/handoff/cluster_view.tcl,$$($(1)_HANDOFF_SETTINGS) \
	  VIEW_CORNER=$$* PARTITION_VIEWS=$($(2)_FOLDER)/handoff CLUSTER_SDC=$($(1)_FOLDER)/handoff_work/model/cluster_func.sdc STAGE_OUTPUT=$$@)
endef

$(eval $(call handoff_level,PARTITION,$(PARTITION),$(HANDOFF_FROM_PARTITION),pcv_partition,$(REVISION_A_PERIOD),))
$(eval $(call handoff_level,PARTITION_B,$(PARTITION_B),$(HANDOFF_FROM_PARTITION_B),pcv_partition,$(REVISION_B_PERIOD),))
$(eval $(call handoff_level,CLUSTER,$(CLUSTER),$(HANDOFF_FROM_CLUSTER),pcv_cluster,$(REVISION_A_PERIOD),PARTITION))
$(eval $(call handoff_level,CLUSTER_B,$(CLUSTER_B),$(HANDOFF_FROM_CLUSTER_B),pcv_cluster,$(REVISION_B_PERIOD),PARTITION_B))
$(eval $(call handoff_partition_views,PARTITION,$(HANDOFF_FROM_PARTITION)))
$(eval $(call handoff_partition_views,PARTITION_B,$(HANDOFF_FROM_PARTITION_B)))
$(eval $(call handoff_cluster_views,CLUSTER,PARTITION))
$(eval $(call handoff_cluster_views,CLUSTER_B,PARTITION_B))

# The check must also fail on partition A's views with the abstract 1 um wider and the first net of
# the slow parasitics left out, and on nothing else.
HANDOFF_CASE := $(PARTITION)/handoff_work/case
HANDOFF_CHECKS := $(foreach level,PARTITION PARTITION_B CLUSTER CLUSTER_B,$($(level)_FOLDER)/logs/handoff_check.log)

.PHONY: handoff handoff-check-case

handoff: $(HANDOFF_CHECKS) $(HANDOFF_CASE)/check.log
	for level in $(PARTITION) $(PARTITION_B) $(CLUSTER) $(CLUSTER_B); do
	  echo "$$level/handoff: $$(grep -c '^PASS' $$level/logs/handoff_check.log) checks passed"
	  ls -l $$level/handoff | awk 'NR > 1 { printf "  %-26s %11d\n", $$9, $$5 }'
	done

handoff-check-case: $(HANDOFF_CASE)/check.log

$(HANDOFF_CASE)/check.log: $(PARTITION)/logs/handoff_check.log tests/cases/handoff_lef_wider.awk tests/cases/handoff_spef_net_dropped.awk
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)/views
	for view in $(PARTITION_HANDOFF_VIEWS); do
	  ln -s $(CURDIR)/$$view $(HANDOFF_CASE)/views/
	done
	rm $(HANDOFF_CASE)/views/pcv_partition.lef $(HANDOFF_CASE)/views/pcv_partition_SS.spef
	awk -f tests/cases/handoff_lef_wider.awk $(PARTITION)/handoff/pcv_partition.lef > $(HANDOFF_CASE)/views/pcv_partition.lef
	awk -f tests/cases/handoff_spef_net_dropped.awk $(PARTITION)/handoff/pcv_partition_SS.spef > $(HANDOFF_CASE)/views/pcv_partition_SS.spef
	if $${PYTHON_EXE:?no python with klayout} scripts/check_handoff.py $(HANDOFF_CASE)/views --design pcv_partition \
	    --def $(HANDOFF_FROM_PARTITION)/final.def --clocks func:core_clk=$(REVISION_A_PERIOD) shift:core_clk=$(SHIFT_PERIOD) \
	    --flow-vars $(HANDOFF_FROM_PARTITION)/flow_vars.tcl --work $(HANDOFF_CASE)/check --same-as $(HANDOFF_FROM_PARTITION) \
	    > $(HANDOFF_CASE)/check.part; then
	  echo "check_handoff passed a wider abstract and parasitics without a net" >&2
	  exit 1
	fi
	grep '^FAIL' $(HANDOFF_CASE)/check.part
	grep -q '^FAIL lef: size 158.95 x 105.3 um, die 157.95 x 105.3 um$$' $(HANDOFF_CASE)/check.part
	grep -q '^FAIL spef SS: 1 drivers with loads unannotated' $(HANDOFF_CASE)/check.part
	test $$(grep -c '^FAIL' $(HANDOFF_CASE)/check.part) -eq 3
	mv $(HANDOFF_CASE)/check.part $@

endif
