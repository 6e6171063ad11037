# Layout targets that sign-off does not measure, and timing estimates of our own

layout_dir := $(BUILD_DIR)/checks/layout
LAYOUT_THREADS ?= 4

# The bank's routed database, or until it is routed its placement with
# estimated parasitics
BANK_LAYOUT_ODB ?= $(firstword $(wildcard $(bank_dir)/6_final.odb) $(bank_dir)/4_place.odb)
BANK_LAYOUT_SPEF ?= $(if $(filter %/6_final.odb,$(BANK_LAYOUT_ODB)),$(bank_dir)/6_final.slow.spef)

.PHONY: check-layout check-layout-selftest check-delay-line-sta check-delay-line-sta-selftest \
  check-sram-read check-sram-read-selftest

# Hold-buffer area, group utilization and channels
layout_targets = $(OPENROAD) -no_init -exit flow/checks/layout_targets.tcl

check-layout:
	@mkdir -p $(layout_dir)
	GROUP_PLACE_ODB=$(group_dir)/4_place.odb GROUP_FINAL_ODB=$(group_dir)/6_final.odb \
	  BANK_ODB=$(BANK_LAYOUT_ODB) $(layout_targets) | tee $(layout_dir)/layout_targets.txt
	@grep -q "^LAYOUT PASS" $(layout_dir)/layout_targets.txt

# Damaged copies: hold buffers added to the group's placement and final
# database, and one group of the bank moved 10 um east
# $(1) damage, $(2) source database, $(3) copy
define layout_damage
	DAMAGE=$(1) SOURCE_ODB=$(2) DAMAGED_ODB=$(3) $(OPENROAD) -no_init -exit \
	  tests/cases/layout_targets_damage.tcl > $(3:.odb=.log) 2>&1 || { tail -5 $(3:.odb=.log); exit 1; }
endef

check-layout-selftest:
	@mkdir -p $(layout_dir)/damaged
	$(call layout_damage,hold,$(group_dir)/4_place.odb,$(layout_dir)/damaged/group_4_place.odb)
	$(call layout_damage,hold,$(group_dir)/6_final.odb,$(layout_dir)/damaged/group_6_final.odb)
	$(call layout_damage,moved,$(BANK_LAYOUT_ODB),$(layout_dir)/damaged/bank_$(notdir $(BANK_LAYOUT_ODB)))
	GROUP_PLACE_ODB=$(layout_dir)/damaged/group_4_place.odb GROUP_FINAL_ODB=$(layout_dir)/damaged/group_6_final.odb \
	  BANK_ODB=$(layout_dir)/damaged/bank_$(notdir $(BANK_LAYOUT_ODB)) \
	  $(layout_targets) > $(layout_dir)/layout_targets_damaged.txt 2>&1 || true
	@grep "^PASS\|^FAIL\|^LAYOUT" $(layout_dir)/layout_targets_damaged.txt || true
	@grep -q "^FAIL hold_buffers_group" $(layout_dir)/layout_targets_damaged.txt
	@grep -q "^FAIL group_utilization" $(layout_dir)/layout_targets_damaged.txt
	@grep -q "^FAIL channels" $(layout_dir)/layout_targets_damaged.txt
	@grep -q "^LAYOUT FAIL" $(layout_dir)/layout_targets_damaged.txt
	@echo "layout check fails on the damaged databases, on hold buffers, utilization and channels, as it must"

# Rise and fall delay through every delay line of the routed group, one
# corner a session
delay_line_sta = BUILD_DIR=$(BUILD_DIR) LEVEL=iob_group THREADS=$(LAYOUT_THREADS) ODB=$(group_dir)/6_final.odb \
  $(OPENROAD) -no_init -exit flow/checks/delay_line_sta.tcl

check-delay-line-sta:
	@mkdir -p $(layout_dir)
	@status=0; \
	for corner in slow fast; do \
	  report=$(layout_dir)/delay_line_sta.$$corner.txt; \
	  echo "delay_line_sta at $$corner: $$report"; \
	  CORNER=$$corner SPEF=$(group_dir)/6_final.$$corner.spef SDC_FILES="$(group_sdc)" \
	    $(delay_line_sta) > $$report 2>&1 || status=1; \
	  sed -n '/^kind/,$$p' $$report; \
	  grep -q "^DELAY LINE PASS" $$report || { tail -3 $$report; status=1; }; \
	done; \
	exit $$status

# One stage of pin 0's receive line is given a slow falling edge, so the
# receive lines must fail at ss and the transmit lines pass.
check-delay-line-sta-selftest:
	@mkdir -p $(layout_dir)
	CORNER=slow SPEF=$(group_dir)/6_final.slow.spef SDC_FILES="$(group_sdc) tests/cases/delay_line_sta_damage.tcl" \
	  $(delay_line_sta) > $(layout_dir)/delay_line_sta_damaged.txt 2>&1 || true
	@grep "^PASS\|^FAIL\|^DELAY" $(layout_dir)/delay_line_sta_damaged.txt || true
	@grep -q '^FAIL distortion_rx_ss .*(g_pin\[0\]\.' $(layout_dir)/delay_line_sta_damaged.txt
	@grep -q "^PASS distortion_tx_ss" $(layout_dir)/delay_line_sta_damaged.txt
	@grep -q "^PASS distortion_t_ss" $(layout_dir)/delay_line_sta_damaged.txt
	@grep -q "^DELAY LINE FAIL" $(layout_dir)/delay_line_sta_damaged.txt
	@echo "delay-line check fails on the damaged receive stage of pin 0, as it must"

# SRAM read setup at ss, an estimate on the typical-only SRAM view
sram_read = BUILD_DIR=$(BUILD_DIR) LEVEL=iob_bank CORNER=slow THREADS=$(LAYOUT_THREADS) \
  ODB=$(BANK_LAYOUT_ODB) SPEF=$(BANK_LAYOUT_SPEF) $(OPENROAD) -no_init -exit flow/checks/sram_read.tcl

check-sram-read:
	@mkdir -p $(layout_dir)
	SDC_FILES="$(bank_sdc)" $(sram_read) > $(layout_dir)/sram_read.txt 2>&1 || true
	@grep "^PASS\|^FAIL\|^SRAM\|^These" $(layout_dir)/sram_read.txt || tail -5 $(layout_dir)/sram_read.txt
	@grep -q "^SRAM READ PASS" $(layout_dir)/sram_read.txt

# A word clock of 6 ns must fail every read port, and a read port cut from
# timing must fail as unconstrained.
check-sram-read-selftest:
	@mkdir -p $(layout_dir)
	SDC_FILES=tests/cases/sram_read_damage.sdc $(sram_read) > $(layout_dir)/sram_read_damaged.txt 2>&1 || true
	@grep "^PASS\|^FAIL\|^SRAM" $(layout_dir)/sram_read_damaged.txt || true
	@test "$$(grep -c '^FAIL sram_read u_eye_ram[0-3]\.g_macro\.u_sram/dout1 -' $(layout_dir)/sram_read_damaged.txt)" = 4
	@grep -q "^SRAM READ FAIL" $(layout_dir)/sram_read_damaged.txt
	SDC_FILES=tests/cases/sram_read_unconstrained.sdc $(sram_read) > $(layout_dir)/sram_read_unconstrained.txt 2>&1 || true
	@grep "^PASS\|^FAIL\|^SRAM" $(layout_dir)/sram_read_unconstrained.txt || true
	@grep -q "^FAIL sram_read u_eye_ram2\.g_macro\.u_sram/dout1 no constrained path" $(layout_dir)/sram_read_unconstrained.txt
	@test "$$(grep -c '^FAIL' $(layout_dir)/sram_read_unconstrained.txt)" = 1
	@grep -q "^SRAM READ FAIL" $(layout_dir)/sram_read_unconstrained.txt
	@echo "SRAM read check fails on the 6 ns word clock and on the cut read port, as it must"

# Top's part of every pad path at ss, from the group pin to the port
pad_wires = BUILD_DIR=$(BUILD_DIR) LEVEL=iob_bank CORNER=slow THREADS=$(LAYOUT_THREADS) \
  ODB=$(bank_dir)/6_final.odb $(OPENROAD) -no_init -exit flow/checks/pad_wires.tcl

.PHONY: check-pad-wires check-pad-wires-selftest
check-pad-wires:
	@mkdir -p $(layout_dir)
	SDC_FILES="$(bank_sdc)" SPEF=$(bank_dir)/6_final.slow.spef $(pad_wires) > $(layout_dir)/pad_wires.txt 2>&1 || true
	@grep "^FAIL\|^Worst\|^PAD" $(layout_dir)/pad_wires.txt || tail -5 $(layout_dir)/pad_wires.txt
	@grep -q "^PAD WIRES PASS" $(layout_dir)/pad_wires.txt

# A 0.4 pF load on pad_o[24] must fail that port alone, and a missing SPEF
# must fail the check.
check-pad-wires-selftest:
	@mkdir -p $(layout_dir)
	SDC_FILES="$(bank_sdc) tests/cases/pad_wires_damage.sdc" SPEF=$(bank_dir)/6_final.slow.spef \
	  $(pad_wires) > $(layout_dir)/pad_wires_damaged.txt 2>&1 || true
	@grep "^FAIL\|^PAD" $(layout_dir)/pad_wires_damaged.txt || true
	@grep -q '^FAIL pad_wires pad_o\[24\]: ' $(layout_dir)/pad_wires_damaged.txt
	@test "$$(grep -c '^FAIL' $(layout_dir)/pad_wires_damaged.txt)" = 1
	@grep -q "^PAD WIRES FAIL" $(layout_dir)/pad_wires_damaged.txt
	SDC_FILES="$(bank_sdc)" SPEF=$(layout_dir)/missing.spef $(pad_wires) > $(layout_dir)/pad_wires_missing.txt 2>&1 || true
	@grep -q "^FAIL pad_wires no SPEF" $(layout_dir)/pad_wires_missing.txt
	@grep -q "^PAD WIRES FAIL" $(layout_dir)/pad_wires_missing.txt
	@echo "pad wire check fails on the loaded pad_o[24] and without a SPEF, as it must"

# Antenna ratios on each level's GDS by the technology LEF's rules, with the
# metal and gates inside the groups and SRAMs. Sign-off's check_antennas sees
# a macro only through its abstract.
antenna_gds = $(PYTHON) flow/checks/antenna_gds.py --threads $(LAYOUT_THREADS)

.PHONY: check-antenna-gds check-antenna-gds-selftest
check-antenna-gds:
	@mkdir -p $(layout_dir)
	@status=0; \
	$(antenna_gds) --gds $(group_dir)/6_final.gds --top iob_group --def $(group_dir)/6_final.def \
	  --work $(layout_dir)/antenna_group --report $(layout_dir)/antenna_gds.group.txt | tail -12 || status=1; \
	$(antenna_gds) --gds $(bank_dir)/6_final.gds --top iob_bank --def $(bank_dir)/6_final.def \
	  --macro-def iob_group=$(group_dir)/6_final.def \
	  --work $(layout_dir)/antenna_bank --report $(layout_dir)/antenna_gds.bank.txt | tail -12 || status=1; \
	exit $$status

# A buffer input on a long met2 wire that meets its driver only through met3
check-antenna-gds-selftest:
	@mkdir -p $(layout_dir)/antenna_bad
	$(KLAYOUT) -zz -r flow/scripts/gds.py -rd design=antenna_bad -rd def_file=tests/cases/antenna_gds_bad.def \
	  -rd gds_file=$(layout_dir)/antenna_bad/antenna_bad.gds > $(layout_dir)/antenna_bad/gds.log 2>&1
	$(antenna_gds) --gds $(layout_dir)/antenna_bad/antenna_bad.gds --top antenna_bad \
	  --def tests/cases/antenna_gds_bad.def --work $(layout_dir)/antenna_bad \
	  --report $(layout_dir)/antenna_bad/antenna_gds.txt > /dev/null || true
	@grep -q "^met2 .* long: sink/A driver/X$$" $(layout_dir)/antenna_bad/antenna_gds.txt
	@grep -q "^ANTENNA GDS FAIL: 1 violations" $(layout_dir)/antenna_bad/antenna_gds.txt
	@echo "antenna check fails on the buffer's long met2 input, as it must"
