# Shift-mode views of the group, and the bank timed by views against flat

# Group views for shift mode, one corner a session
group_shift_model_sdc := constraints/iob_group.model_shift.sdc
group_shift_views := $(foreach corner,ss tt ff,$(group_views_dir)/iob_group_shift_$(corner).lib)

.PHONY: group-views-shift check-levels check-levels-selftest
group-views-shift: $(group_shift_views)

$(group_views_dir)/.stamp_shift: FORCE
	$(call stamp,flow/platform.tcl flow/scripts/abstract.tcl $(group_shift_model_sdc) constraints/common.tcl, \
	  echo $(group_abstract_stage); $(openroad_version);)

$(group_shift_views): $(group_views_dir)/iob_group_shift_%.lib: $(group_dir)/$(group_abstract_stage).odb \
  $(group_views_dir)/.stamp_shift
	$(call run_stage,abstract_shift_$*,LEVEL=iob_group VIEW=$* VIEW_NAME=iob_group_shift \
	  SOURCE_STAGE=$(group_abstract_stage) SDC_FILES="$(group_shift_model_sdc)" \
	  $(OPENROAD) -no_init -exit flow/scripts/abstract.tcl)

# Hierarchical against flat
# The bank is timed at each mode and corner with the groups' functional
# views, as the sign-off reads them, in shift mode also with the shift views,
# and flat with the flat check's netlists and SPEF. The table puts these
# beside the bank sign-off's own figures and is refused when a session is
# missing or incomplete.
levels_dir := $(BUILD_DIR)/checks/levels
LEVELS_RUN ?= local
LEVELS_CORNERS ?= slow fast
LEVELS_BANK_ODB ?= $(bank_dir)/6_final.odb
LEVELS_SIGNOFF ?= $(BUILD_DIR)/signoff/iob_bank/report.json
LEVELS_TABLE ?= $(levels_dir)/levels.txt

# One session with the groups by their views
# The bank's parasitics are the ones that the sign-off extracted itself, so
# that the session can be held to the sign-off's figures: with the flow's
# own extraction, run b10r came out 2.3 ps off at func ff hold.
# $(1) output folder, $(2) mode, $(3) corner, $(4) view name, $(5) its corner (ss)
LEVELS_VIEWS_SPEF_DIR ?= $(BUILD_DIR)/signoff/iob_bank/parasitics
define levels_views_session
MODE=$(strip $(2)) CORNER=$(strip $(3)) OUT_DIR=$(strip $(1)) THREADS=$(FLAT_THREADS) \
  SDC=constraints/iob_bank.$(strip $(2)).sdc BANK_ODB=$(LEVELS_BANK_ODB) \
  BANK_SPEF=$(LEVELS_VIEWS_SPEF_DIR)/$$spef_name.spef \
  GROUP_LIB=$(group_views_dir)/$(strip $(4))_$(strip $(5)).lib \
  $(OPENROAD) -no_init -exit flow/checks/levels_timing.tcl > $(strip $(1))/$(strip $(2)).$(strip $(3)).log 2>&1 \
  || { tail -20 $(strip $(1))/$(strip $(2)).$(strip $(3)).log; exit 1; }; \
  tail -1 $(strip $(1))/$(strip $(2)).$(strip $(3)).log
endef

levels_table = $(PYTHON) flow/checks/levels_table.py --run $(LEVELS_RUN) --corners "$(LEVELS_CORNERS)" \
  --signoff $(LEVELS_SIGNOFF) --views $(1)/views --shift-views $(1)/shift_views --flat $(1)/flat --out $(2)

check-levels: $(FLAT_BANK_NETLIST) $(FLAT_GROUP_NETLIST) $(LEVELS_BANK_ODB) $(group_views) $(group_shift_views)
	@rm -rf $(levels_dir)/views $(levels_dir)/shift_views $(levels_dir)/flat
	@mkdir -p $(levels_dir)/views $(levels_dir)/shift_views $(levels_dir)/flat
	@for corner in $(LEVELS_CORNERS); do \
	  case $$corner in slow) view=ss; spef_name=ss_100C_1v60;; fast) view=ff; spef_name=ff_n40C_1v95;; \
	    *) view=tt; spef_name=tt_025C_1v80;; esac; \
	  for mode in func shift; do \
	    echo "views: $$mode $$corner"; \
	    $(call levels_views_session,$(levels_dir)/views,$$mode,$$corner,iob_group,$$view); \
	    echo "flat: $$mode $$corner"; \
	    $(call flat_session,flow/checks/levels_timing.tcl,$(levels_dir)/flat,$$mode,$$corner,$(FLAT_BANK_NETLIST), \
	      $(FLAT_BANK_SPEF_DIR)/6_final.$$corner.spef,$(call flat_spefs,$$corner)); \
	  done; \
	  echo "shift views: shift $$corner"; \
	  $(call levels_views_session,$(levels_dir)/shift_views,shift,$$corner,iob_group_shift,$$view); \
	done
	$(call levels_table,$(levels_dir),$(LEVELS_TABLE))

# The table must refuse a session that left no result and one that stopped
# before its last check.
check-levels-selftest:
	@test -f $(levels_dir)/flat/func.slow.result || { echo "run check-levels first"; exit 1; }
	@rm -rf $(levels_dir)/selftest && mkdir -p $(levels_dir)/selftest
	@cp -r $(levels_dir)/views $(levels_dir)/shift_views $(levels_dir)/flat $(levels_dir)/selftest/
	@rm $(levels_dir)/selftest/flat/func.slow.result
	@if $(call levels_table,$(levels_dir)/selftest,$(levels_dir)/selftest/levels.txt) \
	  > $(levels_dir)/selftest/missing.log 2>&1; then echo "levels table made without a flat session"; exit 1; fi
	@grep -q "^FAIL flat func ss: the session left no result" $(levels_dir)/selftest/missing.log
	@test ! -e $(levels_dir)/selftest/levels.txt
	@echo "levels table fails without a flat session, as it must"
	@cp $(levels_dir)/flat/func.slow.result $(levels_dir)/selftest/flat/
	@sed -i 's/ complete 1//' $(levels_dir)/selftest/shift_views/shift.fast.result
	@if $(call levels_table,$(levels_dir)/selftest,$(levels_dir)/selftest/levels.txt) \
	  > $(levels_dir)/selftest/stopped.log 2>&1; then echo "levels table made from a stopped session"; exit 1; fi
	@grep -q "^FAIL shift views shift ff: the session stopped before its last check" $(levels_dir)/selftest/stopped.log
	@echo "levels table fails on a stopped session, as it must"
