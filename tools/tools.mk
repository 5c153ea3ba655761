# Every tool run takes the same fixed number of threads, so that a stage
# repeats exactly.
THREADS := 8
export THREADS

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# SYNTHESIS
# $(call synthesize,LEVEL) writes build/LEVEL/synth.v from RTL_LEVEL. An SDC
# line that synthesis cannot apply is only a warning there, so the log is
# searched for one.
define synthesize
	@mkdir -p build/$(1)
	DESIGN=$(call level_design,$(1)) RESULTS=build/$(1) $(call level_env,$(1)) RTL_FILES="$(RTL_$(1))" \
	  gatesyn tools/synth.tcl > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }
	@! grep 'Warning: \[SDC-' build/$(1)/synth.log
	@grep 'FLOW-040' build/$(1)/synth.log
	@cat build/$(1)/synth_cells.txt
endef

# LAYOUT
# $(call layout,LEVEL,SCRIPT,LOG) runs a flow/ script, for an ECO level with
# its level's design and the updated kit. A warning of the timer
# fails the stage, since it names a constraint that matches nothing or does
# nothing. Two are expected: STA-1140 says that a macro with a single view is
# read into both corners, and STA-3793 that scan_en, held by case analysis,
# reaches the lanes' timing models.
ALLOWED_WARNINGS := STA-1140 STA-3793

define layout
	@mkdir -p build/$(1)
	DESIGN=$(call level_design,$(1)) RESULTS=build/$(1) $(call level_env,$(1)) $(4) laypnr -threads $(THREADS) -no_splash -exit $(2) \
	  > build/$(1)/$(3).log 2>&1 || { tail -30 build/$(1)/$(3).log; exit 1; }
	@! grep '\[WARNING STA-' build/$(1)/$(3).log | grep -v $(foreach code,$(ALLOWED_WARNINGS),-e $(code))
endef

# EQUIVALENCE
# $(call equivalence,LEVEL,NETLIST) proves the netlist equal to RTL_LEVEL.
define equivalence
	$(call level_env,$(1)) tclsh tools/equiv.tcl $(1) $(2) $(RTL_$(1)) > build/$(1)/equiv.log 2>&1 || { tail -30 build/$(1)/equiv.log; exit 1; }
	@grep 'Verdict' build/$(1)/equiv.log
endef
