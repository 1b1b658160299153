# Project checks beyond the sign-off command, with the simulator's command lines

TOP ?= bachata_knn
BUILD ?= build
RTL ?= $(sort $(wildcard rtl/*.sv))
CHECK_THREADS ?= 4
POWER_SEED ?= 1

CHECK_NETLIST = $(BUILD)/final/$(TOP).v
CELL_DIR = $(BUILD)/cells
SCAN_DIR = $(BUILD)/scan
RESET_DIR = $(BUILD)/reset
# The power runs of a rating take its cases (tests/cases/NAME$(RATING)) and
# functional constraints, and keep their reports apart.
POWER_DIR = $(BUILD)/power$(RATING)
POWER_SDC = constraints/func$(RATING).sdc
SRAM_MODELS = $(sort $(wildcard models/*.v))
IDLE_DIR = $(BUILD)/idle$(RATING)
HELD_DIR = $(BUILD)/held$(RATING)

KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_64x28.lef

# $(call simulate,OPTIONS,LOG) leaves the exit status in $$status
simulate = status=0; poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) $(1) > $(2) 2>&1 || status=$$?

.PHONY: own-checks scan-shift reset-check reset-assertion power-reports gating-share vt-share idle-bench held-bench

own-checks:
	@failed=""; \
	for check in scan-shift reset-check reset-assertion power-reports gating-share vt-share; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check BUILD=$(BUILD) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# Cell models
# The kit models its RVT cells only. Each flavour of the layout gets a copy
# renamed to its suffix, with the primitives and their include guards renamed
# too, so that both flavours load side by side.
$(CELL_DIR)/cells.f:
	@test -d "$(KIT_DIR)/verilog/stdcell" || { echo "no cell models under $(KIT_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(CELL_DIR)
	rm -f $@.new
	for flavour in L SL; do \
		prefix=$$(echo $$flavour | tr A-Z a-z); \
		for model in $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $(KIT_DIR)/verilog/stdcell/empty.v; do \
			copy=$(CELL_DIR)/$${flavour}_$$(basename $$model); \
			sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e "s/altos_/altos_$${prefix}_/g" $$model > $$copy; \
			echo "-v $$copy" >> $@.new; \
		done; \
	done
	for model in $(SRAM_MODELS); do echo "-v $$model" >> $@.new; done
	mv $@.new $@

# Scan shift through every chain
scan-shift: $(CELL_DIR)/cells.f
	python3 scripts/scan_shift.py trace --netlist $(CHECK_NETLIST) --lef $(KIT_LEFS) --out $(SCAN_DIR)
	$(call simulate,-nospecify -f $(CELL_DIR)/cells.f $(CHECK_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb \
		--cache $(SCAN_DIR)/cache +chains=$(SCAN_DIR)/chains.hex,$(SCAN_DIR)/shift.log); \
	python3 scripts/scan_shift.py check --log $(SCAN_DIR)/shift.log --status $$status --out $(SCAN_DIR)

# Control outputs after reset, in four states from X
reset-check: $(CELL_DIR)/cells.f
	mkdir -p $(RESET_DIR)
	@test -f $(CHECK_NETLIST) || { echo "RESET CHECK FAIL: no $(CHECK_NETLIST)"; exit 1; }
	$(call simulate,-f $(CELL_DIR)/cells.f $(RTL) tb/reset_check_tb.sv --top reset_check_tb \
		--cache $(RESET_DIR)/cache,$(RESET_DIR)/rtl.log); \
	echo $$status > $(RESET_DIR)/rtl.status
	$(call simulate,-nospecify -f $(CELL_DIR)/cells.f $(CHECK_NETLIST) tb/reset_check_tb.sv --top reset_check_tb \
		--cache $(RESET_DIR)/cache,$(RESET_DIR)/netlist.log); \
	echo $$status > $(RESET_DIR)/netlist.status
	@failed=0; \
	for view in rtl netlist; do \
		log=$(RESET_DIR)/$$view.log; \
		last=$$(grep -v '^\s*$$' $$log | tail -n 1); \
		if [ "$$(cat $(RESET_DIR)/$$view.status)" = 0 ] && [ "$$last" = "RESET CHECK PASS" ] && ! grep -q 'RESET CHECK FAIL' $$log; then \
			echo "PASS  $$view  $$(grep -m 1 '^CHECKED' $$log)"; \
		else \
			failed=1; \
			echo "FAIL  $$view  exit $$(cat $(RESET_DIR)/$$view.status)  $$(grep -m 1 -E 'ERROR|[Ee]rror' $$log || echo "$$last")"; \
		fi; \
	done; \
	exit $$failed

# Assertion of rst_n at the stream outputs of the final layout, pin to pin on
# the flow's extraction, held to the specification's bound at SS (Resets)
RESET_ASSERTION_BOUND_PS = 400
RESET_ASSERTION_REPORT = $(RESET_DIR)/assertion$(RATING).rpt
reset-assertion:
	mkdir -p $(RESET_DIR)
	rm -f $(RESET_ASSERTION_REPORT)
	@test -f $(BUILD)/final/$(TOP).def || { echo "RESET ASSERTION FAIL: no $(BUILD)/final/$(TOP).def"; exit 1; }
	TOP=$(TOP) FINAL_DIR=$(BUILD)/final RESET_SDC=$(POWER_SDC) RESET_SPEF=$(BUILD)/final/$(TOP).spef \
	RESET_BOUND_PS=$(RESET_ASSERTION_BOUND_PS) RESET_REPORT=$(RESET_ASSERTION_REPORT) \
		openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/reset_assertion.tcl \
		> $(RESET_DIR)/assertion$(RATING).log 2>&1 || { echo "RESET ASSERTION FAIL: see $(RESET_DIR)/assertion$(RATING).log"; exit 1; }
	@test -f $(RESET_ASSERTION_REPORT) || { echo "RESET ASSERTION FAIL: no report, see $(RESET_DIR)/assertion$(RATING).log"; exit 1; }
	@sed -n '1,/^$$/p' $(RESET_ASSERTION_REPORT)
	@last=$$(grep -v '^\s*$$' $(RESET_ASSERTION_REPORT) | tail -n 1); echo "$$last"; [ "$$last" = "RESET ASSERTION PASS" ]

# Power of the workload, idle and two-lane runs
# Each run simulates the final netlist with the bench up to the end of its
# window and records net activity from the start of the window. Flops start
# from random values, as silicon does, because a start from X leaves data
# that no run writes unknown and uncounted.
power-reports: $(CELL_DIR)/cells.f
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.rpt
	@test -f $(CHECK_NETLIST) || { echo "POWER RATIOS FAIL: no $(CHECK_NETLIST)"; exit 1; }
	for run in workload$(RATING) idle$(RATING) twolane$(RATING); do \
		read start_ps end_ps first end < <(python3 scripts/power_ratios.py window $$run) || continue; \
		log=$(POWER_DIR)/$$run.sim.log; \
		begin=$$(date +%s); \
		$(call simulate,-nospecify -initreg random:$(POWER_SEED) -f $(CELL_DIR)/cells.f $(CHECK_NETLIST) \
			tb/bachata_knn_tb.sv tb/power_tb.sv --top power_tb --cache $(POWER_DIR)/cache +test=$$run +window_end_ps=$$end_ps \
			--activity $(POWER_DIR)/$$run.nets.saif --activity-scope power_tb.bench.dut \
			--activity-from $$start_ps,$$log); \
		echo "$$run: simulated to clk cycle $$end in $$(( $$(date +%s) - begin )) s, exit $$status"; \
		if [ $$status -ne 0 ] || ! grep -q '^POWER WINDOW END' $$log || grep -q -E '^ERROR|BENCH FAIL' $$log; then \
			echo "$$run: the simulation failed, see $$log"; \
			continue; \
		fi; \
		python3 scripts/power_ratios.py activity --saif $(POWER_DIR)/$$run.nets.saif --scope power_tb/bench/dut \
			--netlist $(CHECK_NETLIST) --lef $(KIT_LEFS) --out $(POWER_DIR)/$$run.pins.saif \
			> $(POWER_DIR)/$$run.activity.log || { cat $(POWER_DIR)/$$run.activity.log; continue; }; \
		TOP=$(TOP) FINAL_DIR=$(BUILD)/final POWER_RUN=$$run POWER_SAIF=$(POWER_DIR)/$$run.pins.saif \
		POWER_SCOPE=power_tb/bench/dut POWER_WINDOW="$$first-$$end ($$start_ps-$$end_ps ps)" \
		POWER_START="random flop values, seed $(POWER_SEED)" \
		POWER_REPORT=$(POWER_DIR)/$$run.rpt POWER_INSTANCES=$(POWER_DIR)/$$run.instances.tsv POWER_SDC=$(POWER_SDC) POWER_SPEF=$(wildcard $(BUILD)/final/$(TOP).spef) \
			openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/power.tcl \
			> $(POWER_DIR)/$$run.log 2>&1 || { echo "$$run: the power report failed, see $(POWER_DIR)/$$run.log"; rm -f $(POWER_DIR)/$$run.rpt; }; \
	done
	python3 scripts/power_ratios.py ratios --reports $(POWER_DIR) --rating '$(RATING)'

# Clock gating and threshold voltage shares
gating-share:
	python3 scripts/gating_share.py --netlist $(CHECK_NETLIST) --lef $(KIT_LEFS)

vt-share:
	python3 scripts/vt_share.py --netlist $(CHECK_NETLIST) --lef $(KIT_LEFS)

# Idle gate rules in the rating's idle and two-lane runs, on the RTL
idle-bench: $(CELL_DIR)/cells.f
	mkdir -p $(IDLE_DIR)
	@failed=0; \
	for run in idle$(RATING) twolane$(RATING); do \
		log=$(IDLE_DIR)/$$run.log; \
		$(call simulate,-f $(CELL_DIR)/cells.f $(RTL) tb/bachata_knn_tb.sv tb/bachata_knn_power_tb.sv tb/bachata_knn_idle_tb.sv \
			--top bachata_knn_idle_tb --cache $(IDLE_DIR)/cache +test=$$run,$$log); \
		last=$$(grep -v '^\s*$$' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'ERROR|BENCH FAIL' $$log; then \
			echo "PASS  $$run"; \
		else \
			failed=1; \
			echo "FAIL  $$run  exit $$status  $$(grep -m 1 -E 'ERROR|[Ee]rror' $$log || echo "$$last")"; \
		fi; \
	done; \
	exit $$failed

# Scanner's held clock gate in the rating's workload and two-lane runs, on the RTL
held-bench: $(CELL_DIR)/cells.f
	mkdir -p $(HELD_DIR)
	@failed=0; \
	for run in workload$(RATING) twolane$(RATING); do \
		log=$(HELD_DIR)/$$run.log; \
		$(call simulate,-f $(CELL_DIR)/cells.f $(RTL) tb/bachata_knn_tb.sv tb/bachata_knn_held_tb.sv \
			--top bachata_knn_held_tb --cache $(HELD_DIR)/cache +test=$$run,$$log); \
		last=$$(grep -v '^\s*$$' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'ERROR|BENCH FAIL' $$log; then \
			echo "PASS  $$run  $$(grep -m 1 '^Held clock edges' $$log)"; \
		else \
			failed=1; \
			echo "FAIL  $$run  exit $$status  $$(grep -m 1 -E 'ERROR|[Ee]rror' $$log || echo "$$last")"; \
		fi; \
	done; \
	exit $$failed
