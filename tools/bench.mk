# Testbench builds and runs in Verilator and in Poppy (four-state)
#
#   make -f tools/bench.mk bench             both benches, every run, in Verilator
#   make -f tools/bench.mk bench-slice-poppy every slice run in Poppy
#   make -f tools/bench.mk bench-slice BENCH_RUNS="window floor,walk"

BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 4
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 1

BENCH_RTL := rtl/are_pkg.sv $(filter-out rtl/are_pkg.sv,$(sort $(wildcard rtl/are_*.sv))) \
  $(sort $(wildcard rtl/macros/*.sv))
BENCH_CELLS := tb/are_cell_models.sv
SLICE_BENCH_FILES := $(BENCH_CELLS) $(BENCH_RTL) tb/are_ref_pkg.sv tb/are_slice_tb.sv
TOP_BENCH_FILES := $(BENCH_CELLS) $(BENCH_RTL) tb/are_ref_pkg.sv tb/are_top_tb.sv tb/are_top_probe.sv

SLICE_RUNS := workload backpressure framing reset,short_reset window \
  scrub,starve,crowded_timeout,timeout_near_wrap silent,held_duplicate_two_jobs,held_duplicate_epoch_wrap \
  floor,walk,timeout_at_compare,timeout_at_commit reuse,egress_toggle,egress_hold,rewrite_floor \
  retry,stall,late_duplicate,held_duplicate_rebase,retry_at_rollback \
  single,egress_land,egress_skid,egress_edges,budget model
TOP_RUNS := workload config,cfg_port_stream reset_core reset_ref backpressure,nack_port_hold \
  latency,cfg_port_gaps,nack_port_edges rollback,nack_port_toggle quiet_timeout first_write \
  rewrite_nack

BENCH_VERILATOR := verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique

.PHONY: bench bench-slice bench-top bench-slice-poppy bench-top-poppy

bench: bench-slice bench-top

$(BENCH_BUILD)/slice/Vare_slice_tb: $(SLICE_BENCH_FILES)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module are_slice_tb -Mdir $(@D) -o Vare_slice_tb \
	  $(SLICE_BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(BENCH_BUILD)/top/Vare_top_tb: $(TOP_BENCH_FILES)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module are_top_tb -Mdir $(@D) -o Vare_top_tb \
	  $(TOP_BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# Each run passes when its last line is BENCH PASS.
define bench_runs
	@failed=0; start=$$(date +%s.%N); \
	for run in $(2); do \
	  $(1) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(3)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(3)/$$run.log | tail -n 1); \
	  printf '%-14s %s\n' $$run "$$last"; \
	  grep -h '^FIGURE\|^MISMATCH' $(3)/$$run.log | head -5 | sed 's/^/    /'; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	echo "$(4): $$(echo "$$(date +%s.%N) - $$start" | bc) s for all runs"; \
	exit $$failed
endef

bench-slice: $(BENCH_BUILD)/slice/Vare_slice_tb
	$(call bench_runs,$<,$(or $(BENCH_RUNS),$(SLICE_RUNS)),$(BENCH_BUILD)/slice,slice bench)

bench-top: $(BENCH_BUILD)/top/Vare_top_tb
	$(call bench_runs,$<,$(or $(BENCH_RUNS),$(TOP_RUNS)),$(BENCH_BUILD)/top,top bench)

# Poppy compiles and runs in one command, four-state from X.
$(BENCH_BUILD)/slice-poppy/files.f: $(SLICE_BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(SLICE_BENCH_FILES) > $@

$(BENCH_BUILD)/top-poppy/files.f: $(TOP_BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_BENCH_FILES) > $@

bench-slice-poppy: $(BENCH_BUILD)/slice-poppy/files.f
	$(call bench_runs,poppy sim -f $< --top are_slice_tb --seed $(BENCH_SEED),$(or $(BENCH_RUNS),$(SLICE_RUNS)),$(BENCH_BUILD)/slice-poppy,slice bench in Poppy)

bench-top-poppy: $(BENCH_BUILD)/top-poppy/files.f
	$(call bench_runs,poppy sim -f $< --top are_top_tb --seed $(BENCH_SEED),$(or $(BENCH_RUNS),$(TOP_RUNS)),$(BENCH_BUILD)/top-poppy,top bench in Poppy)
