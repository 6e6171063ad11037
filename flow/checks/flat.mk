# Flat timing across both levels and the clock arrival report

STA ?= sta
FLAT_THREADS ?= 4
flat_dir := $(BUILD_DIR)/checks/flat

# The routed levels, or until the bank is routed its placed netlist, which
# has no tree and no SPEF and therefore fails
FLAT_BANK_NETLIST ?= $(firstword $(wildcard $(bank_dir)/6_final.v) $(flat_dir)/4_place.v)
FLAT_BANK_SPEF_DIR ?= $(bank_dir)
FLAT_GROUP_NETLIST ?= $(group_dir)/6_final.v
FLAT_GROUP_SPEF_DIR ?= $(group_dir)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

.PHONY: check-flat check-flat-selftest clock-report clock-report-selftest

$(flat_dir)/4_place.v: FORCE
	@mkdir -p $(@D)
	echo "read_db $(bank_dir)/4_place.odb; write_verilog -remove_cells sky130_fd_sc_hd__tapvpwrvgnd_1 $@" \
	  | $(OPENROAD) -no_init -exit > $(flat_dir)/4_place.log

# One session at one mode and corner, with every SPEF named after the corner
# $(1) script, $(2) output folder, $(3) mode, $(4) corner, $(5) bank netlist,
# $(6) bank SPEF, $(7) group SPEFs in the order u_group0 to u_group3
flat_spefs = $(foreach group,0 1 2 3,$(FLAT_GROUP_SPEF_DIR)/6_final.$(1).spef)
define flat_session
MODE=$(strip $(3)) CORNER=$(strip $(4)) OUT_DIR=$(strip $(2)) THREADS=$(FLAT_THREADS) \
  SDC=constraints/iob_bank.$(strip $(3)).sdc BANK_NETLIST=$(strip $(5)) GROUP_NETLIST=$(FLAT_GROUP_NETLIST) \
  BANK_SPEF=$(strip $(6)) GROUP_SPEFS="$(strip $(7))" $(STA) -no_init -no_splash -exit $(strip $(1)) \
  > $(strip $(2))/$(strip $(3)).$(strip $(4)).log 2>&1 \
  || { tail -20 $(strip $(2))/$(strip $(3)).$(strip $(4)).log; exit 1; }; \
  tail -1 $(strip $(2))/$(strip $(3)).$(strip $(4)).log
endef

flat_timing_sessions = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))

check-flat: $(FLAT_BANK_NETLIST) $(FLAT_GROUP_NETLIST)
	@rm -rf $(flat_dir)/timing && mkdir -p $(flat_dir)/timing
	@for session in $(flat_timing_sessions); do \
	  mode=$${session%.*}; corner=$${session#*.}; \
	  echo "flat timing: $$mode $$corner"; \
	  $(call flat_session,flow/checks/flat_timing.tcl,$(flat_dir)/timing,$$mode,$$corner,$(FLAT_BANK_NETLIST), \
	    $(FLAT_BANK_SPEF_DIR)/6_final.$$corner.spef,$(call flat_spefs,$$corner)); \
	done
	OUT_DIR=$(flat_dir)/timing SESSIONS="$(flat_timing_sessions)" \
	  $(STA) -no_init -no_splash -exit flow/checks/flat_timing_summary.tcl

# The check must fail on the func session at ss when u_group2's SPEF holds a
# single port net, naming u_group2 and no other group, and when the bank's SPEF
# is missing.
check-flat-selftest: $(FLAT_BANK_NETLIST) $(FLAT_GROUP_NETLIST)
	@rm -rf $(flat_dir)/selftest_group && mkdir -p $(flat_dir)/selftest_group
	@$(call flat_session,flow/checks/flat_timing.tcl,$(flat_dir)/selftest_group,func,slow,$(FLAT_BANK_NETLIST), \
	  $(FLAT_BANK_SPEF_DIR)/6_final.slow.spef,$(wordlist 1,2,$(call flat_spefs,slow)) \
	  tests/cases/flat_timing_one_net.spef $(word 4,$(call flat_spefs,slow)))
	OUT_DIR=$(flat_dir)/selftest_group SESSIONS=func.slow \
	  $(STA) -no_init -no_splash -exit flow/checks/flat_timing_summary.tcl > $(flat_dir)/selftest_group.log || true
	@grep -q "^FLAT FAIL" $(flat_dir)/selftest_group.log
	@grep -q "^FAIL func ss: [0-9]* drivers unannotated in u_group2$$" $(flat_dir)/selftest_group.log
	@! grep -q "unannotated in u_group[013]$$" $(flat_dir)/selftest_group.log
	@echo "flat timing fails without u_group2's parasitics, on u_group2 alone, as it must"
	@rm -rf $(flat_dir)/selftest_bank && mkdir -p $(flat_dir)/selftest_bank
	@$(call flat_session,flow/checks/flat_timing.tcl,$(flat_dir)/selftest_bank,func,slow,$(FLAT_BANK_NETLIST), \
	  $(flat_dir)/selftest_bank/missing.spef,$(call flat_spefs,slow))
	OUT_DIR=$(flat_dir)/selftest_bank SESSIONS=func.slow \
	  $(STA) -no_init -no_splash -exit flow/checks/flat_timing_summary.tcl > $(flat_dir)/selftest_bank.log || true
	@grep -q "^FLAT FAIL" $(flat_dir)/selftest_bank.log
	@grep -q "^FAIL func ss: no SPEF for bank" $(flat_dir)/selftest_bank.log
	@grep -q "^FAIL func ss: [0-9]* drivers .* in top$$" $(flat_dir)/selftest_bank.log
	@echo "flat timing fails without the bank's parasitics, as it must"

# Clock arrival, func mode at ss and ff
clock_report_corners := slow fast
clock_table = OUT_DIR=$(1) CORNERS="$(2)" REPORT=$(strip $(3)) BANK_NETLIST=$(strip $(4)) GROUP_NETLIST=$(FLAT_GROUP_NETLIST) \
  BANK_SPEF_DIR=$(FLAT_BANK_SPEF_DIR) GROUP_SPEF_DIR=$(FLAT_GROUP_SPEF_DIR) \
  $(STA) -no_init -no_splash -exit flow/checks/clock_report_table.tcl

clock-report: $(FLAT_BANK_NETLIST) $(FLAT_GROUP_NETLIST)
	@rm -rf $(flat_dir)/clock && mkdir -p $(flat_dir)/clock
	@for corner in $(clock_report_corners); do \
	  echo "clock arrival: $$corner"; \
	  $(call flat_session,flow/checks/clock_report.tcl,$(flat_dir)/clock,func,$$corner,$(FLAT_BANK_NETLIST), \
	    $(FLAT_BANK_SPEF_DIR)/6_final.$$corner.spef,$(call flat_spefs,$$corner)); \
	done
	$(call clock_table,$(flat_dir)/clock,$(clock_report_corners),$(flat_dir)/clock_report.txt,$(FLAT_BANK_NETLIST))

# The report must fail at ss when u_group1's clock pin is driven through four
# delay cells, with u_group1's I/O registers late against T and no other
# group's and the top's edge registers early against the groups', must stop
# when the bank netlist is missing, and must fail when the
# bank's SPEF is missing. The other groups
# fail too, early, since T moves by a quarter of the delay.
clock-report-selftest: $(FLAT_BANK_NETLIST) $(FLAT_GROUP_NETLIST)
	@rm -rf $(flat_dir)/selftest_clock && mkdir -p $(flat_dir)/selftest_clock
	tclsh tests/cases/clock_report_slow_group.tcl $(FLAT_BANK_NETLIST) u_group1 \
	  $(flat_dir)/selftest_clock/slow_group.v
	@$(call flat_session,flow/checks/clock_report.tcl,$(flat_dir)/selftest_clock,func,slow, \
	  $(flat_dir)/selftest_clock/slow_group.v,$(FLAT_BANK_SPEF_DIR)/6_final.slow.spef,$(call flat_spefs,slow))
	$(call clock_table,$(flat_dir)/selftest_clock,slow,$(flat_dir)/selftest_clock/clock_report.txt, \
	  $(flat_dir)/selftest_clock/slow_group.v) > $(flat_dir)/selftest_clock.log || true
	@grep -q "^CLOCK FAIL" $(flat_dir)/selftest_clock.log
	@grep -q "^FAIL ss: I/O registers of u_group1 up to +" $(flat_dir)/selftest_clock.log
	@! grep -q "^FAIL ss: I/O registers of u_group[023] up to +" $(flat_dir)/selftest_clock.log
	@grep -q "^FAIL ss: top's edge registers -" $(flat_dir)/selftest_clock.log
	@echo "clock report fails on u_group1's slowed clock pin, as it must"
	@rm -rf $(flat_dir)/selftest_missing && mkdir -p $(flat_dir)/selftest_missing
	@if ( $(call flat_session,flow/checks/clock_report.tcl,$(flat_dir)/selftest_missing,func,slow, \
	  $(flat_dir)/selftest_missing/missing.v,$(FLAT_BANK_SPEF_DIR)/6_final.slow.spef,$(call flat_spefs,slow)) ) \
	  > /dev/null; then echo "clock report ran without a bank netlist"; exit 1; fi
	@echo "clock report stops without a bank netlist, as it must"
	@rm -rf $(flat_dir)/selftest_spef && mkdir -p $(flat_dir)/selftest_spef
	@$(call flat_session,flow/checks/clock_report.tcl,$(flat_dir)/selftest_spef,func,slow,$(FLAT_BANK_NETLIST), \
	  $(flat_dir)/selftest_spef/missing.spef,$(call flat_spefs,slow))
	$(call clock_table,$(flat_dir)/selftest_spef,slow,$(flat_dir)/selftest_spef/clock_report.txt, \
	  $(FLAT_BANK_NETLIST)) > $(flat_dir)/selftest_spef.log || true
	@grep -q "^CLOCK FAIL" $(flat_dir)/selftest_spef.log
	@grep -q "drivers .* in top$$" $(flat_dir)/selftest_spef.log
	@echo "clock report fails without the bank's parasitics, as it must"
