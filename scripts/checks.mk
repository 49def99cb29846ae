# The project's own checks beside sign-off, and the bad inputs that each must fail on
#
#   make checks         every check on the latest databases, with a summary line each
#   make checks-cases   every check on its bad input from tests/cases, each of which must fail

include tools/checks.mk

CHECKS := build/checks
CHECK_OPENROAD := openroad -exit -no_init -threads 4
CHECK_SLICE_DIR := build/are_slice
CHECK_TOP_DIR := build/are_top
CHECK_SLICE_SIGNOFF ?= build/signoff/are_slice
CHECK_TOP_SIGNOFF ?= build/signoff/are_top
CHECK_SLICE_LEF := $(CHECK_SLICE_DIR)/views/are_slice.lef
CHECK_SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/are_slice.json"))["files"]))')
CHECK_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/are_top.json"))["files"]))')
CHECK_SRAM_MODELS := $(sort $(wildcard rtl/macros/*.sv))

# the specification's limits
SLVT_LIMIT_PCT := 35
IR_LIMIT_PCT := 3

# Each level's latest scan-stitched database, and its latest one after the clock tree.
latest_def = $(firstword $(wildcard $(addprefix $(1)/,$(2))))
CHECK_SLICE_DEF := $(call latest_def,$(CHECK_SLICE_DIR),final.def 9_route.def 8_cts.def 7_place.def)
CHECK_TOP_DEF := $(call latest_def,$(CHECK_TOP_DIR),final.def 9_route.def 8_cts.def 7_place.def)
CHECK_SLICE_TREE_DEF := $(call latest_def,$(CHECK_SLICE_DIR),final.def 9_route.def 8_cts.def)
CHECK_TOP_TREE_DEF := $(call latest_def,$(CHECK_TOP_DIR),final.def 9_route.def 8_cts.def)

# One check at a time, each on four threads at most.
.NOTPARALLEL: checks checks-cases

.PHONY: checks checks-cases check-scan-slice check-scan-chip check-reset-top check-reset-slice \
  check-flat-timing check-slvt check-ir-sum check-cells-slice check-cells-top

# result line
# $(1): name, $(2): command. The command's last line that starts with PASS or FAIL gives the
# figure. A command that ends otherwise, or fails after a PASS, counts as failed.
define run_check
	@mkdir -p $(CHECKS)/results $(CHECKS)/logs
	@( $(2) ) > $(CHECKS)/logs/$(1).log 2>&1; status=$$?; \
	last=$$(grep -E '^(PASS|FAIL)( |$$)' $(CHECKS)/logs/$(1).log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${last%% *}" = PASS ]; then line="$(1): $$last"; \
	elif [ "$${last%% *}" = FAIL ]; then line="$(1): $$last"; \
	else line="$(1): FAIL exit status $$status without a result, see $(CHECKS)/logs/$(1).log"; fi; \
	echo "$$line" | tee $(CHECKS)/results/$(1).txt
endef

checks: check-scan-slice check-scan-chip check-reset-top check-reset-slice check-flat-timing \
  check-slvt check-ir-sum check-cells-slice check-cells-top
	@echo
	@cat $(addprefix $(CHECKS)/results/,scan_flush_slice.txt scan_flush_chip.txt reset_x_top.txt \
	  reset_x_slice.txt flat_timing.txt slvt_share.txt ir_sum.txt cell_classes_slice.txt cell_classes_top.txt) \
	  | tee $(CHECKS)/summary.txt
	@passed=$$(grep -c ': PASS' $(CHECKS)/summary.txt); failed=$$(grep -c ': FAIL' $(CHECKS)/summary.txt); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# cell models
# The kit's models come in one threshold flavour. Flop outputs get 100 ps, so that a clock tree
# of uneven depth, which has no delay here, cannot race the shift.
CHECK_CELLS := $(foreach flavour,R L SL,$(CHECKS)/cells/asap7_$(flavour).v)
CHECK_KIT_MODELS := $(filter-out %/dff.v,$(wildcard $(KIT)/verilog/stdcell/*.v))
$(CHECKS)/cells/asap7_%.v: $(CHECK_KIT_MODELS)
	@mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e '/^module \(DFF\|SDF\)/,/^endmodule/ s/buf (\(QN\?\),/buf #0.1 (\1,/' > $@

# netlists of the databases
$(CHECKS)/are_slice/netlist.v: $(CHECK_SLICE_DEF)
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_FILE=$@ $(CHECK_OPENROAD) scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -5 $(@D)/netlist.log; exit 1; }

$(CHECKS)/are_top/netlist.v: $(CHECK_TOP_DEF) $(CHECK_SLICE_LEF)
	@mkdir -p $(@D)
	MEMORY_LEFS="$(MEMORY_LEFS) $(CHECK_SLICE_LEF)" NETLIST_DEF=$< NETLIST_FILE=$@ \
	  $(CHECK_OPENROAD) scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }

# scan shift
# $(1): folder, $(2): netlists, $(3): top module, $(4): clock ports
define scan_flush
	mkdir -p $(1) && \
	CHAIN_NETLISTS="$(2)" CHAIN_TOP=$(3) CHAIN_FILE=$(1)/chains.txt CHAIN_WRAPPER=$(1)/scan_flush_dut.sv \
	  CHAIN_CLOCKS="$(4)" CHAIN_ENABLE=scan_en $(CHECK_OPENROAD) scripts/scan_chains.tcl && \
	$(CHECK_SIMULATE_NETLIST) $(CHECK_CELLS) $(CHECK_SRAM_MODELS) $(2) $(1)/scan_flush_dut.sv \
	  tb/scan_flush_tb.sv --top scan_flush_tb +chains=$(1)/chains.txt
endef

check-scan-slice:
	$(call run_check,scan_flush_slice,$(MAKE) -s $(CHECK_CELLS) $(CHECKS)/are_slice/netlist.v && \
	  $(call scan_flush,$(CHECKS)/scan_slice,$(CHECKS)/are_slice/netlist.v,are_slice,clk))

# The whole chip in one run: the top's own chains and every slice chain through the top's ports.
check-scan-chip:
	$(call run_check,scan_flush_chip,$(MAKE) -s $(CHECK_CELLS) $(CHECKS)/are_slice/netlist.v $(CHECKS)/are_top/netlist.v && \
	  $(call scan_flush,$(CHECKS)/scan_chip,$(CHECKS)/are_slice/netlist.v $(CHECKS)/are_top/netlist.v,are_top,clk ref_clk))

# four-state reset
check-reset-top:
	$(call run_check,reset_x_top,$(CHECK_SIMULATE) tb/are_cell_models.sv $(CHECK_TOP_RTL) $(CHECK_SRAM_MODELS) \
	  tb/reset_x_top_tb.sv --top reset_x_top_tb)

check-reset-slice:
	$(call run_check,reset_x_slice,$(CHECK_SIMULATE) tb/are_cell_models.sv $(CHECK_SLICE_RTL) $(CHECK_SRAM_MODELS) \
	  tb/reset_x_slice_tb.sv --top reset_x_slice_tb)

# flat timing through the hierarchy, on the levels' sign-off folders
check-flat-timing:
	$(call run_check,flat_timing,FLAT_TOP=$(CHECK_TOP_SIGNOFF) FLAT_SLICE=$(CHECK_SLICE_SIGNOFF) \
	  $(CHECK_FLAT_TIMER) scripts/flat_timing.tcl)

# SLVT share; the slice stands eight times in the chip
check-slvt:
	$(call run_check,slvt_share,$(MAKE) -s $(CHECKS)/are_slice/netlist.v $(CHECKS)/are_top/netlist.v && \
	  tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) are_slice $(CHECKS)/are_slice/netlist.v 8 \
	  are_top $(CHECKS)/are_top/netlist.v 1)

# static IR drop of both levels together
check-ir-sum:
	$(call run_check,ir_sum,tclsh scripts/ir_sum.tcl $(IR_LIMIT_PCT) $(CHECK_SLICE_SIGNOFF) $(CHECK_TOP_SIGNOFF))

# cell count by class after the clock tree
check-cells-slice:
	$(call run_check,cell_classes_slice,$(if $(CHECK_SLICE_TREE_DEF),CLASSES_DEF=$(CHECK_SLICE_TREE_DEF) \
	  $(CHECK_OPENROAD) scripts/cell_classes.tcl,echo "FAIL no database of are_slice after the clock tree"))

check-cells-top:
	$(call run_check,cell_classes_top,$(if $(CHECK_TOP_TREE_DEF),MEMORY_LEFS="$(MEMORY_LEFS) $(CHECK_SLICE_LEF)" \
	  CLASSES_DEF=$(CHECK_TOP_TREE_DEF) $(CHECK_OPENROAD) scripts/cell_classes.tcl,echo "FAIL no database of are_top after the clock tree"))

# bad inputs
# Each check runs on its case and must fail. The reset case is a patch on a copy of the RTL.
CHECK_CASES := $(CHECKS)/cases
CHECK_CASE_NAMES := case_scan_flush case_reset_x case_flat_timing case_slvt_share case_ir_sum case_cell_classes

checks-cases:
	$(call run_check,case_scan_flush,$(MAKE) -s $(CHECK_CELLS) && \
	  $(call scan_flush,$(CHECK_CASES)/scan,tests/cases/scan_broken_chain.v,broken_chain,clk))
	$(call run_check,case_reset_x,rm -rf $(CHECK_CASES)/rtl && mkdir -p $(CHECK_CASES) && cp -r rtl $(CHECK_CASES)/rtl && \
	  patch -s -d $(CHECK_CASES) -p1 < tests/cases/reset_x_cfg_rsp_valid.patch && \
	  $(CHECK_SIMULATE) tb/are_cell_models.sv $(patsubst rtl/%,$(CHECK_CASES)/rtl/%,$(CHECK_TOP_RTL)) \
	  $(CHECK_CASES)/rtl/macros/*.sv tb/reset_x_top_tb.sv --top reset_x_top_tb)
	$(call run_check,case_flat_timing,FLAT_TOP=tests/cases/ir_over/are_top FLAT_SLICE=tests/cases/ir_over/are_slice \
	  $(CHECK_FLAT_TIMER) scripts/flat_timing.tcl)
	$(call run_check,case_slvt_share,tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) slvt_heavy tests/cases/slvt_heavy.v 1)
	$(call run_check,case_ir_sum,tclsh scripts/ir_sum.tcl $(IR_LIMIT_PCT) tests/cases/ir_over/are_slice tests/cases/ir_over/are_top)
	$(call run_check,case_cell_classes,CLASSES_DEF=tests/cases/cells_no_tree.def $(CHECK_OPENROAD) scripts/cell_classes.tcl)
	@echo
	@wrong=0; for name in $(CHECK_CASE_NAMES); do \
	  if grep -q ': FAIL' $(CHECKS)/results/$$name.txt; then echo "$$name failed as it must"; \
	  else echo "$$name did not fail"; wrong=$$((wrong + 1)); fi; \
	done; [ $$wrong -eq 0 ]
