# Equivalence of the routed netlist with the RTL, by eqcheck

EQUIV_DIR := $(BUILD)/equiv
EQUIV_LIBS := $(shell echo 'source flow/settings.tcl; puts [dict get $$corner_libs SS]' | tclsh)

# The reference is the RTL as gatesyn reads it, and the hints come from the
# synthesis run. The scan outputs, which the RTL ties low and layout wires to
# the chains, are taken off the reference and off a copy of the netlist.
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
equiv: $(FINAL_DIR)/$(TOP).def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/reference.found -o $(EQUIV_DIR)/in/reference.v $(RTL) \
	    > $(EQUIV_DIR)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out(?=\s*\))//; s/\boutput\s+(\[\d+:\d+\]\s+)?scan_out;/wire $$1scan_out;/' \
	    $(FINAL_DIR)/$(TOP).v > $(EQUIV_DIR)/in/final.v
	{ cat tools/equiv.yaml; \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/final.v', 'in/reference.v.boxes']"; \
	  echo "hints: ['$(realpath $(SYNTH_DIR))/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQUIV_LIBS); } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; }; \
	    grep -h 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out; exit $${status:-0}

# Equivalence of the RTL with the revision 1.4 RTL, by eqcheck
# Both revisions are read into gatesyn's generic gates before optimisation,
# since eqcheck takes word-level cells on the golden side alone, and pairs
# registers only where the golden holds no x. make equiv-rtl RTL="FILES"
# checks another copy of the sources.
EQUIV_RTL_COMMIT := d87c579
EQUIV_RTL_DIR := $(BUILD)/equiv-rtl
.PHONY: equiv-rtl

equiv-rtl:
	rm -rf $(EQUIV_RTL_DIR)
	mkdir -p $(EQUIV_RTL_DIR)/base $(EQUIV_RTL_DIR)/in
	git archive $(EQUIV_RTL_COMMIT) rtl | tar -x -C $(EQUIV_RTL_DIR)/base
	gatesyn tools/equiv_rtl.tcl $(EQUIV_RTL_DIR)/in/base.gates.v $(EQUIV_RTL_DIR)/base/rtl/*.sv \
	    > $(EQUIV_RTL_DIR)/base.log 2>&1
	gatesyn tools/equiv_rtl.tcl $(EQUIV_RTL_DIR)/in/rtl.gates.v $(RTL) > $(EQUIV_RTL_DIR)/rtl.log 2>&1
	{ cat tools/equiv_rtl.yaml; \
	  echo "input_paths: ['in/base.gates.v', 'in/rtl.gates.v']"; \
	  echo "threads: $(THREADS)"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQUIV_LIBS); } > $(EQUIV_RTL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_RTL_DIR)) && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; }; \
	    grep -h 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out; exit $${status:-0}
