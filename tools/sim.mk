# REVISION B
# REVISION=B runs every bench on revision B's patched copy of rtl/ and tb/,
# which the Makefile's revision-b rule makes, and adds its tests. SIM_RTL or
# SIM_TB alone puts a bench of one revision on the RTL of the other.
# REVISION=B1 and REVISION=A1 run them on the copies with the AXI reset
# mend, with its test (A1 is the grade's, so give it SIM_PERIOD_NS=0.8).
comma := ,
REVISION ?= A
REVISION_B_COPY := build/revision_b
REVISION_COPY := $(if $(filter B,$(REVISION)),$(REVISION_B_COPY),$(if $(filter B1 A1,$(REVISION)),build/revision_$(shell echo $(REVISION) | tr A-Z a-z)))
ifneq ($(REVISION_COPY),)
SIM_RTL ?= $(REVISION_COPY)/rtl
SIM_TB ?= $(REVISION_COPY)/tb
SIM_DIR ?= build/sim_$(notdir $(REVISION_COPY))
endif
REVISION_RUNS := $(if $(filter B,$(REVISION)),dropped$(comma)identifier)$(if \
  $(filter B1,$(REVISION)),dropped$(comma)identifier$(comma)axi_reset_valids)$(if $(filter A1,$(REVISION)),axi_reset_valids)
SIM_RTL ?= rtl
SIM_TB ?= tb

SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 0.941
SIM_PLUSARGS ?=

# Each run is TOP:TEST, the runs that the sign-off configurations list: the
# main bench's, then the clock-gate bench's, whose second run starts from
# random register values. Revision B's two tests share one run, and revision
# B1's three, since a configuration takes at most twelve.
BENCH_TOP := spantik_cpr_tb
GATE_TOP := clock_gate_tb
BENCH_RUNS := $(addprefix $(BENCH_TOP):,workload offsets bubbles latency core_reset axi_reset resets_together \
  tables quiet_reset registers phases $(REVISION_RUNS)) \
  $(GATE_TOP):gates $(GATE_TOP):gates_random

# FILE LISTS
DESIGN_FILES = $(SIM_RTL)/spantik_pkg.sv $(filter-out $(SIM_RTL)/spantik_pkg.sv,$(sort $(wildcard $(SIM_RTL)/*.sv))) \
  $(sort $(wildcard sim/*.v))
BENCH_LIST := $(SIM_DIR)/bench.f
XCHECK_LIST := $(SIM_DIR)/xcheck.f
GATE_LIST := $(SIM_DIR)/gates.f

# RANDOM START
# resets_together and gates_random start the design from random register values, the way the gate-level
# runs do.
POPPY_RANDOM_START := --two-state=random:$(SIM_SEED) --two-state-module spantik_cpr
VERILATOR_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)

POPPY_OPTIONS := --seed $(SIM_SEED) --threads $(SIM_THREADS)
VERILATOR_OPTIONS := --binary --timing -Wno-fatal -j $(SIM_THREADS)

.PHONY: sim sim-verilator xcheck sim-lists

# The copies' files come from the revision rules.
$(REVISION_B_COPY)/rtl/%.sv $(REVISION_B_COPY)/tb/%.sv: $(REVISION_B_COPY)/done ;
build/revision_b1/rtl/%.sv build/revision_b1/tb/%.sv: build/revision_b1/done ;
build/revision_a1/rtl/%.sv build/revision_a1/tb/%.sv: build/revision_a1/done ;

sim-lists: $(if $(REVISION_COPY),revision-$(shell echo $(REVISION) | tr A-Z a-z))
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(DESIGN_FILES) $(SIM_TB)/spantik_cpr_tb.sv > $(BENCH_LIST)
	@printf '%s\n' $(DESIGN_FILES) $(SIM_TB)/xcheck_tb.sv > $(XCHECK_LIST)
	@printf '%s\n' $(DESIGN_FILES) $(SIM_TB)/clock_gate_tb.sv > $(GATE_LIST)

# BENCH IN POPPY
sim: sim-lists
	@mkdir -p $(SIM_DIR)/poppy
	@passed=0; failed=0; \
	for entry in $(BENCH_RUNS); do \
	  top=$${entry%%:*}; run=$${entry#*:}; test=$${run%_random}; list=$(BENCH_LIST); \
	  if [ $$top = $(GATE_TOP) ]; then list=$(GATE_LIST); fi; \
	  start=; case $$run in resets_together|*_random) start="$(POPPY_RANDOM_START)";; esac; \
	  log=$(SIM_DIR)/poppy/$$run.log; begin=$$(date +%s%N); \
	  poppy sim -f $$list --top $$top $(POPPY_OPTIONS) $$start +test=$$test \
	    $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  printf '%-16s %s %6d ms  %s\n' $$run $$verdict $$milliseconds $$log; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# BENCH IN VERILATOR
# Built and judged as the sign-off command does: the last line that Verilator itself did not print is BENCH PASS.
$(SIM_DIR)/verilator/$(BENCH_TOP): $(DESIGN_FILES) $(SIM_TB)/spantik_cpr_tb.sv | sim-lists
	@mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_OPTIONS) --top-module $(BENCH_TOP) --Mdir $(SIM_DIR)/verilator/obj_$(BENCH_TOP) -o ../$(BENCH_TOP) \
	  -f $(BENCH_LIST) > $(SIM_DIR)/verilator/build_$(BENCH_TOP).log 2>&1 || { tail -n 20 $(SIM_DIR)/verilator/build_$(BENCH_TOP).log; exit 1; }

$(SIM_DIR)/verilator/$(GATE_TOP): $(DESIGN_FILES) $(SIM_TB)/clock_gate_tb.sv | sim-lists
	@mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_OPTIONS) --top-module $(GATE_TOP) --Mdir $(SIM_DIR)/verilator/obj_$(GATE_TOP) -o ../$(GATE_TOP) \
	  -f $(GATE_LIST) > $(SIM_DIR)/verilator/build_$(GATE_TOP).log 2>&1 || { tail -n 20 $(SIM_DIR)/verilator/build_$(GATE_TOP).log; exit 1; }

sim-verilator: sim-lists $(SIM_DIR)/verilator/$(BENCH_TOP) $(SIM_DIR)/verilator/$(GATE_TOP)
	@passed=0; failed=0; \
	for entry in $(BENCH_RUNS); do \
	  top=$${entry%%:*}; run=$${entry#*:}; test=$${run%_random}; \
	  start=; case $$run in resets_together|*_random) start="$(VERILATOR_RANDOM_START)";; esac; \
	  log=$(SIM_DIR)/verilator/$$run.log; begin=$$(date +%s%N); \
	  $(SIM_DIR)/verilator/$$top $$start +test=$$test $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(grep -v '^- ' $$log | tail -n 1)" = 'BENCH PASS' ]; then \
	    passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  printf '%-16s %s %6d ms  %s\n' $$run $$verdict $$milliseconds $$log; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# FOUR-STATE RESET CHECK
xcheck: sim-lists
	@mkdir -p $(SIM_DIR)/poppy
	@poppy sim -f $(XCHECK_LIST) --top xcheck_tb $(POPPY_OPTIONS) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/poppy/xcheck.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(SIM_DIR)/poppy/xcheck.log; then \
	  echo "xcheck PASS  $(SIM_DIR)/poppy/xcheck.log"; \
	else tail -n 12 $(SIM_DIR)/poppy/xcheck.log; echo "xcheck FAIL  $(SIM_DIR)/poppy/xcheck.log"; exit 1; fi
