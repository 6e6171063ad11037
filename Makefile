# Implementation flow of the I/O bank

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR := build
# One thread count for every stage of every level: the placer, the tree
# builder and the router give other results at another count, so the count
# is pinned here and hashed into every stage stamp.
THREADS := 8
ifeq ($(origin THREADS),command line)
$(error THREADS is pinned at 8 in the Makefile; runs at another count do not repeat the recorded ones)
endif
YOSYS ?= yosys
OPENROAD ?= openroad

# Yosys's abc hangs with a long TMPDIR.
export TMPDIR := /tmp
export BUILD_DIR THREADS
export QT_QPA_PLATFORM := offscreen

GROUP_SDC ?= constraints/iob_group.func.sdc

.PHONY: all platform FORCE
all: group

# Content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a fresh checkout with new file dates rebuilds nothing.
# $(1) files, $(2) further text to hash, such as settings sections and tool
# versions; the thread count is always hashed.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo threads $(THREADS); $(2) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# The lines of a settings file under one stage heading, and for synthesis
# also those above the first heading
stage_headings := Synthesis|Floorplan|Power grid|Placement|Clock tree|Routing|ECO
settings_section = awk -v stage='$(2)' 'BEGIN { on = (stage == "Synthesis") } \
  /^\# ($(stage_headings))$$/ { on = ($$0 == "\# " stage) } on' $(1)

yosys_version = $(YOSYS) -V
openroad_version = $(OPENROAD) -version

# One stage: logs its output and time, and shows the log's end on failure
# $(1) stage name, $(2) command
define run_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(2) > $(@D)/logs/$(1).log 2>&1; then tail -40 $(@D)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(@D)/reports/runtime.txt
endef

# Run-time copies of kit views
platform: $(BUILD_DIR)/platform/.done

$(BUILD_DIR)/platform/.stamp: FORCE
	$(call stamp,flow/platform.tcl flow/scripts/platform.tcl \
	  $$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/*.lef \
	  $$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/*.lib,)

$(BUILD_DIR)/platform/.done: $(BUILD_DIR)/platform/.stamp
	tclsh flow/scripts/platform.tcl
	@touch $@

# Stage rules for one level, from synthesis to GDS. From the clock tree on,
# each timing session loads one corner.
# $(1) short name for targets, $(2) level (module and folder under flow/)
KLAYOUT ?= klayout
define level_rules
.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-scan $(1)-cts $(1)-route $(1)-eco $(1)-final clean-$(1)
$(1)_dir := $(BUILD_DIR)/$(2)
$(1)_rtl = $$(shell cat flow/$(2)/rtl.f)
$(1)_json ?= designs/$(2).json
$(1)_session = LEVEL=$(2) SDC_FILES="$$($(1)_sdc)"

$(1)-synth: $$($(1)_dir)/1_synth.v
$(1)-floorplan: $$($(1)_dir)/2_floorplan.odb
$(1)-pdn: $$($(1)_dir)/3_pdn.odb
$(1)-place: $$($(1)_dir)/4_place.odb
$(1)-scan: $$($(1)_dir)/4_scan.odb
$(1)-cts: $$($(1)_dir)/4_cts.odb
$(1)-route: $$($(1)_dir)/5_route.odb
$(1)-eco: $$($(1)_dir)/5_eco.odb
$(1)-final: $$($(1)_dir)/6_final.gds
$(1): $(1)-final

clean-$(1):
	rm -rf $$($(1)_dir)

$$($(1)_dir)/.stamps/synth: FORCE
	$$(call stamp,flow/platform.tcl flow/scripts/synth.tcl flow/$(2)/rtl.f $$($(1)_json) $$($(1)_rtl), \
	  $$(call settings_section,flow/$(2)/settings.tcl,Synthesis); $$(yosys_version);)

$$($(1)_dir)/1_synth.v: $$($(1)_dir)/.stamps/synth
	$$(call run_stage,1_synth,LEVEL=$(2) $$(YOSYS) -c flow/scripts/synth.tcl)

$$($(1)_dir)/.stamps/floorplan: FORCE
	$$(call stamp,flow/platform.tcl flow/scripts/open.tcl flow/scripts/floorplan.tcl flow/$(2)/floorplan.tcl \
	  $$($(1)_floorplan_inputs), \
	  $$(call settings_section,flow/$(2)/settings.tcl,Floorplan); $$(openroad_version);)

$$($(1)_dir)/2_floorplan.odb: $$($(1)_dir)/1_synth.v $$($(1)_dir)/.stamps/floorplan
	$$(call run_stage,2_floorplan,LEVEL=$(2) $$(OPENROAD) -no_init -exit flow/scripts/floorplan.tcl)

$$($(1)_dir)/.stamps/pdn: FORCE
	$$(call stamp,flow/platform.tcl flow/scripts/open.tcl flow/scripts/pdn.tcl flow/$(2)/pdn.tcl, \
	  $$(call settings_section,flow/$(2)/settings.tcl,Power grid); $$(openroad_version);)

$$($(1)_dir)/3_pdn.odb: $$($(1)_dir)/2_floorplan.odb $$($(1)_dir)/.stamps/pdn
	$$(call run_stage,3_pdn,LEVEL=$(2) $$(OPENROAD) -no_init -exit flow/scripts/pdn.tcl)

$$($(1)_dir)/.stamps/place: FORCE
	$$(call stamp,flow/platform.tcl flow/scripts/open.tcl flow/scripts/place.tcl $$($(1)_sdc) constraints/common.tcl \
	  $$($(1)_place_inputs), \
	  $$(call settings_section,flow/$(2)/settings.tcl,Placement); $$(openroad_version);)

$$($(1)_dir)/4_place.odb: $$($(1)_dir)/3_pdn.odb $$($(1)_dir)/.stamps/place
	$$(call run_stage,4_place,$$($(1)_session) $$(OPENROAD) -no_init -exit flow/scripts/place.tcl)

$$($(1)_dir)/.stamps/scan: FORCE
	$$(call stamp,flow/platform.tcl flow/scripts/open.tcl flow/scripts/scan.tcl $$($(1)_sdc) constraints/common.tcl, \
	  $$(openroad_version);)

$$($(1)_dir)/4_scan.odb: $$($(1)_dir)/4_place.odb $$($(1)_dir)/.stamps/scan
	$$(call run_stage,4_scan,$$($(1)_session) $$(OPENROAD) -no_init -exit flow/scripts/scan.tcl)

$$($(1)_dir)/.stamps/cts: FORCE
	$$(call stamp,flow/platform.tcl flow/scripts/open_corner.tcl flow/scripts/cts.tcl flow/$(2)/clock_tree.tcl \
	  flow/scripts/clock_procs.tcl $$(wildcard flow/$(2)/pad_clock.tcl) flow/scripts/repair.tcl flow/scripts/report.tcl \
	  $$($(1)_sdc) constraints/common.tcl, \
	  $$(call settings_section,flow/$(2)/settings.tcl,Clock tree); $$(openroad_version);)

# Hold is repaired at fast first, so that the slow session can mend a setup
# path that a hold buffer slowed.
$$($(1)_dir)/4_cts.odb: $$($(1)_dir)/4_scan.odb $$($(1)_dir)/.stamps/cts
	$$(call run_stage,4_tree,$$($(1)_session) CORNER=slow $$(OPENROAD) -no_init -exit flow/scripts/cts.tcl)
	$$(call run_stage,4_cts_fast,$$($(1)_session) CORNER=fast SOURCE_STAGE=4_tree STAGE=4_tree_fast \
	  $$(OPENROAD) -no_init -exit flow/scripts/repair.tcl)
	$$(call run_stage,4_cts_slow,$$($(1)_session) CORNER=slow SOURCE_STAGE=4_tree_fast STAGE=4_cts \
	  $$(OPENROAD) -no_init -exit flow/scripts/repair.tcl)
	$$(call level_reports,$(1),4_cts)

$$($(1)_dir)/.stamps/route: FORCE
	$$(call stamp,flow/platform.tcl flow/scripts/open_corner.tcl flow/scripts/route.tcl flow/scripts/report.tcl \
	  $$(wildcard flow/$(2)/pad_paths.tcl) \
	  $$(if $$($(1)_balance),flow/scripts/balance.tcl flow/scripts/clock_procs.tcl flow/$(2)/clock_balance.tcl) \
	  $$($(1)_sdc) constraints/common.tcl, \
	  $$(call settings_section,flow/$(2)/settings.tcl,Routing); $$(openroad_version);)

# A level with clock balancing is balanced on a global route first, in a
# session of its own.
$$($(1)_dir)/5_route.odb: $$($(1)_dir)/4_cts.odb $$($(1)_dir)/.stamps/route
	$$(if $$($(1)_balance),$$(call run_stage,4_balance,$$($(1)_session) CORNER=slow \
	  $$(OPENROAD) -no_init -exit flow/scripts/balance.tcl))
	$$(call run_stage,5_route,$$($(1)_session) CORNER=slow SOURCE_STAGE=$$(if $$($(1)_balance),4_balance,4_cts) \
	  $$(OPENROAD) -no_init -exit flow/scripts/route.tcl)
	$$(call level_reports,$(1),5_route)

# Timing ECO on the routed database, on extracted parasitics: rounds of hold
# at ff and the rest at ss, each routing only the nets that it changed
$$($(1)_dir)/.stamps/eco: FORCE
	$$(call stamp,flow/platform.tcl flow/scripts/open_corner.tcl flow/scripts/eco.tcl flow/scripts/eco_rounds.sh \
	  flow/scripts/eco_route.py flow/scripts/eco_splice.py flow/scripts/eco_load.tcl flow/scripts/clock_procs.tcl \
	  flow/scripts/report.tcl $$(if $$($(1)_balance)$$($(1)_eco_clock),flow/$(2)/clock_balance.tcl) \
	  $$(wildcard flow/$(2)/pad_clock.tcl flow/$(2)/eco_clock.tcl) \
	  $$($(1)_sdc) constraints/common.tcl, \
	  $$(call settings_section,flow/$(2)/settings.tcl,Routing); \
	  $$(call settings_section,flow/$(2)/settings.tcl,ECO); $$(openroad_version);)

$$($(1)_dir)/5_eco.odb: $$($(1)_dir)/5_route.odb $$($(1)_dir)/.stamps/eco
	$$($(1)_session) OPENROAD=$$(OPENROAD) ECO_CLOCK=$$(if $$($(1)_balance)$$($(1)_eco_clock),1,0) \
	  bash flow/scripts/eco_rounds.sh

$$($(1)_dir)/.stamps/final: FORCE
	$$(call stamp,flow/platform.tcl flow/scripts/open.tcl flow/scripts/finish.tcl flow/scripts/report.tcl \
	  $$($(1)_sdc) constraints/common.tcl, \
	  $$(call settings_section,flow/$(2)/settings.tcl,Routing); $$(openroad_version);)

$$($(1)_dir)/6_final.odb: $$($(1)_dir)/5_eco.odb $$($(1)_dir)/.stamps/final
	$$(call run_stage,6_final,$$($(1)_session) $$(OPENROAD) -no_init -exit flow/scripts/finish.tcl)
	$$(call level_reports,$(1),6_final)

$$($(1)_dir)/.stamps/gds: FORCE
	$$(call stamp,flow/scripts/gds.py $$($(1)_macro_gds),$$(KLAYOUT) -v;)

$$($(1)_dir)/6_final.gds: $$($(1)_dir)/6_final.odb $$($(1)_dir)/.stamps/gds
	$$(call run_stage,6_gds,$$(KLAYOUT) -zz -r flow/scripts/gds.py -rd design=$(2) \
	  -rd def_file=$$($(1)_dir)/6_final.def -rd gds_file=$$@ -rd macro_gds="$$($(1)_macro_gds)")
endef

# Timing and clock reports of a stage at both corners
# $(1) short name, $(2) stage
define level_reports
	$(call run_stage,$(2)_report_slow,$($(1)_session) CORNER=slow STAGE=$(2) \
	  $(OPENROAD) -no_init -exit flow/scripts/report.tcl)
	$(call run_stage,$(2)_report_fast,$($(1)_session) CORNER=fast STAGE=$(2) \
	  $(OPENROAD) -no_init -exit flow/scripts/report.tcl)
endef

# Group
group_sdc = $(GROUP_SDC)
group_floorplan_inputs :=
group_place_inputs :=
group_macro_gds :=
group_eco_clock := 1
$(eval $(call level_rules,group,iob_group))

# Views of a level for the level above: abstract LEF and Liberty at ss, tt
# and ff, one corner a session, from the routed level by default.
# GROUP_ABSTRACT_STAGE = 4_scan gives views of the stitched group, on which
# the bank can be placed before the group is routed. Figures that rest on
# those are estimates.
# $(1) short name, $(2) level
define view_rules
.PHONY: $(1)-views
$(1)_views_dir := $$($(1)_dir)/views
$(1)_views := $$($(1)_views_dir)/$(2).lef $$(foreach corner,ss tt ff,$$($(1)_views_dir)/$(2)_$$(corner).lib)
$(1)-views: $$($(1)_views)

$$($(1)_views_dir)/.stamp: FORCE
	$$(call stamp,flow/platform.tcl flow/scripts/abstract.tcl $$($(1)_model_sdc) constraints/common.tcl, \
	  echo $$($(1)_abstract_stage); $$(openroad_version);)

$$($(1)_views_dir)/$(2).lef: $$($(1)_dir)/$$($(1)_abstract_stage).odb $$($(1)_views_dir)/.stamp
	$$(call run_stage,abstract_lef,LEVEL=$(2) VIEW=lef SOURCE_STAGE=$$($(1)_abstract_stage) \
	  $$(OPENROAD) -no_init -exit flow/scripts/abstract.tcl)

$$($(1)_views_dir)/$(2)_%.lib: $$($(1)_dir)/$$($(1)_abstract_stage).odb $$($(1)_views_dir)/.stamp
	$$(call run_stage,abstract_$$*,LEVEL=$(2) VIEW=$$* SOURCE_STAGE=$$($(1)_abstract_stage) \
	  SDC_FILES="$$($(1)_model_sdc)" $$(OPENROAD) -no_init -exit flow/scripts/abstract.tcl)
endef

GROUP_ABSTRACT_STAGE ?= 6_final
group_abstract_stage = $(GROUP_ABSTRACT_STAGE)
group_model_sdc := constraints/iob_group.model.sdc
$(eval $(call view_rules,group,iob_group))

# Bank, with the groups as hardened blocks
bank_json := design.json
bank_floorplan_inputs = $(group_views_dir)/iob_group.lef
bank_place_inputs = $(filter %.lib,$(group_views))
bank_sdc = constraints/iob_bank.func.sdc
bank_balance := 1
# The bank's ECO routes its nets around the fixed wires of every other net
# (eco_hold_wires in its settings). Routed in the ECO session itself, the
# trunks on their wide rule were cut short (run b11), and without the rule
# they were rerouted and moved the top's edge flops by up to 0.28 ns. See
# runs/bank_closure.rst.
bank_macro_gds = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
  $(group_dir)/6_final.gds
$(eval $(call level_rules,bank,iob_bank))
bank_abstract_stage := 6_final
bank_model_sdc := constraints/iob_bank.model.sdc
$(eval $(call view_rules,bank,iob_bank))

# The bank follows the group's views by content: the floorplan its LEF, and
# placement its timing views.
$(bank_dir)/1_synth.v: $(BUILD_DIR)/platform/.done
$(bank_dir)/.stamps/floorplan: | $(group_views)
$(bank_dir)/.stamps/place: | $(group_views)
$(bank_dir)/2_floorplan.odb: $(BUILD_DIR)/platform/.done
$(bank_dir)/.stamps/gds: $(group_dir)/6_final.gds

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
handoff_dir := $(BUILD_DIR)/handoff
.PHONY: handoff
handoff: group bank group-views bank-views
	@# Once both levels and their views are built: the standalone SDCs,
	@# checked against the flow's timing, then the copies and the MANIFEST
	@# (flow/handoff.mk)
	@$(MAKE) --no-print-directory handoff-files
	@ls $(HANDOFF_DIR)/*

# Nets between the bank's tiers, longest first, with their routed length by
# layer (CROSSING_STAGE names the database)
CROSSING_STAGE ?= 6_final
.PHONY: bank-crossing-nets
bank-crossing-nets:
	LEVEL=iob_bank BUILD_DIR=$(BUILD_DIR) STAGE=$(CROSSING_STAGE) OUT=$(bank_dir)/reports/crossing_nets.txt \
	  $(OPENROAD) -no_init -exit flow/scripts/crossing_nets.tcl > /dev/null
	@head -1 $(bank_dir)/reports/crossing_nets.txt

# Layout pictures of both levels' final databases for runs/
PICTURE_WIDTH ?= 900
.PHONY: pictures
pictures:
	LEVEL=iob_group OUT=runs/group_route.png OUT_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_init -exit flow/scripts/layout_picture.tcl > /dev/null
	LEVEL=iob_bank OUT=runs/bank_route.png OUT_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_init -exit flow/scripts/layout_picture.tcl > /dev/null

# Sign-off
# Every level from its sources to GDS, the sign-off command at each level,
# then our own checks. Each step runs even when one before it fails, and the
# target fails at the end if any did. The sign-off runs compare their figures
# with the committed runs/signoff.csv (the check 'record') and do not rewrite
# it: recording is a separate step, `make signoff-record`, taken after a
# change that moves the figures.
SIGNOFF_CORES ?= 8
own_checks := check-scan check-scan-bank check-reset-x check-delay-line-sim check-delay-line-sta \
  check-layout check-sram-read check-pad-wires clock-report check-flat check-antenna-gds
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) group group-views bank || failed="$$failed build"; \
	for level in iob_group iob_bank; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) || failed="$$failed $$level"; \
	done; \
	for check in $(own_checks); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Writes the figures of a sign-off run at each level to runs/signoff.csv
.PHONY: signoff-record
signoff-record:
	@for level in iob_group iob_bank; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --record || echo "signoff-record: $$level did not pass; its figures are recorded all the same"; \
	done

# Continuous integration
include flow/ci.mk
include flow/checks/scan.mk
include flow/checks/sim.mk
include flow/checks/layout.mk
include flow/checks/flat.mk
include flow/checks/levels.mk
include flow/handoff.mk
include flow/checks/deliverables.mk
