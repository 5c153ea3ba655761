include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk

.DEFAULT_GOAL := all
LEVELS := cpr_lane spantik_cpr

# An ECO level is built in a folder of its own by its level's flow, with the
# updated kit.
ECO_LEVELS := $(addsuffix _eco,$(LEVELS))

# The 1250 MHz grade builds both levels again from the frozen RTL, on the
# updated kit, in folders of their own, with the settings of
# flow/LEVEL_1250.tcl and the floorplan of the 1.0625 GHz level.
GRADE := 1250
GRADE_LEVELS := $(addsuffix _$(GRADE),$(LEVELS))
# REVISION B
# Spare cells are added by ECO to both levels' kit-update ECO databases
# (LEVEL_spare), and revision B is taken into the spare top on spare cells by
# rewiring alone (spantik_cpr_fix). These levels take their level's settings
# with flow/LEVEL_spare.tcl read last, through the hook that a grade uses, so
# that the top reads the spare lane's views. Revision B's RTL and bench are
# the frozen ones with eco/revision_b.patch applied, in build/revision_b.

SPARE_LEVELS := $(addsuffix _spare,$(LEVELS))
FIX_LEVEL := spantik_cpr_fix
REVISION_B := build/revision_b

# AXI RESET MEND
# The response valids are gated by axi_rst_n in revision B's top and in the
# grade's top. The change to the RTL and bench is eco/axi_reset.patch, applied
# to a copy of the frozen files (revision A1) and to revision B's copy
# (revision B1). spantik_cpr_b1 takes it on two more spare cells of the fixed
# top by rewiring alone, and spantik_cpr_1250_a1 by an ECO that adds two gates
# to the grade's routed top. The new test is called from each revision's own
# list of tests, so each copy takes one more small patch of the bench. Each reads its base level's settings with
# flow/LEVEL.tcl last, which names its own constraints.
REVISION_A1 := build/revision_a1
REVISION_B1 := build/revision_b1
B1_LEVEL := spantik_cpr_b1
A1_LEVEL := spantik_cpr_$(GRADE)_a1
MEND_LEVELS := $(B1_LEVEL) $(A1_LEVEL)

level_design = $(patsubst %_fix,%,$(patsubst %_spare,%,$(patsubst %_$(GRADE),%,$(patsubst %_trial,%,$(patsubst %_eco,%,$(patsubst \
  %_a1,%,$(patsubst %_b1,%,$(1))))))))
level_env = $(if $(filter %_eco,$(1)),KIT=update)$(if $(filter %_trial,$(1)),KIT=update ECO_TRIAL=1)$(if \
  $(filter %_$(GRADE),$(1)),KIT=update GRADE=$(GRADE))$(if $(filter %_spare %_fix,$(1)),KIT=update GRADE=spare)$(if \
  $(filter $(B1_LEVEL),$(1)),KIT=update GRADE=b1)$(if $(filter $(A1_LEVEL),$(1)),KIT=update GRADE=$(GRADE)_a1)

# One tool runs at a time, so that the flow keeps to its thread count.
.NOTPARALLEL:
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all place route views handoff signoff equiv formal drc-review eco-trial results ci ci-flow images clean FORCE check-released \
  $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-route $(level)-views $(level)-equiv) \
  eco $(foreach level,$(ECO_LEVELS),$(level)-route $(level)-views) \
  grade $(foreach level,$(GRADE_LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-route $(level)-views $(level)-equiv) \
  revb revision-b $(FIX_LEVEL)-synth $(foreach level,$(SPARE_LEVELS) $(FIX_LEVEL),$(level)-route $(level)-views) \
  mend revision-a1 revision-b1 $(foreach level,$(MEND_LEVELS),$(level)-synth $(level)-route $(level)-views)

all: place equiv route views eco grade revb mend

# RTL
RTL_cpr_lane := rtl/spantik_pkg.sv rtl/cpr_clock_gate.sv rtl/cpr_delay_ram.sv \
  $(sort $(wildcard rtl/lane_*.sv)) rtl/cpr_lane.sv
RTL_spantik_cpr := rtl/spantik_pkg.sv $(filter-out rtl/spantik_pkg.sv,$(sort $(wildcard rtl/*.sv)))
$(foreach level,$(LEVELS),$(eval RTL_$(level)_$(GRADE) := $(RTL_$(level))))

# Revision B's RTL: the frozen files, patched in a copy. make applies the
# patch again whenever it or a frozen file that it copies changes.
RTL_$(FIX_LEVEL) := $(patsubst rtl/%,$(REVISION_B)/rtl/%,$(RTL_spantik_cpr))

$(REVISION_B)/stamp: eco/revision_b.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/pending FORCE
	$(stamp)
$(REVISION_B)/done: $(REVISION_B)/stamp
	rm -rf $(REVISION_B)/rtl $(REVISION_B)/tb
	mkdir -p $(REVISION_B)
	cp -r rtl tb $(REVISION_B)/
	patch -d $(REVISION_B) -p1 --no-backup-if-mismatch -s < eco/revision_b.patch
	@touch $@
$(RTL_$(FIX_LEVEL)): $(REVISION_B)/done ;
revision-b: $(REVISION_B)/done

# Revisions A1 and B1: the frozen files and revision B's copy, each with the
# AXI reset mend.
RTL_$(A1_LEVEL) := $(patsubst rtl/%,$(REVISION_A1)/rtl/%,$(RTL_spantik_cpr))
RTL_$(B1_LEVEL) := $(patsubst rtl/%,$(REVISION_B1)/rtl/%,$(RTL_spantik_cpr))

$(REVISION_A1)/stamp: eco/axi_reset.patch eco/axi_reset_bench_a.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/pending FORCE
	$(stamp)
$(REVISION_A1)/done: $(REVISION_A1)/stamp
	rm -rf $(REVISION_A1)/rtl $(REVISION_A1)/tb
	mkdir -p $(REVISION_A1)
	cp -r rtl tb $(REVISION_A1)/
	patch -d $(REVISION_A1) -p1 --no-backup-if-mismatch -s < eco/axi_reset.patch
	patch -d $(REVISION_A1) -p1 --no-backup-if-mismatch -s < eco/axi_reset_bench_a.patch
	@touch $@

$(REVISION_B1)/stamp: eco/revision_b.patch eco/axi_reset.patch eco/axi_reset_bench_b.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/pending FORCE
	$(stamp)
$(REVISION_B1)/done: $(REVISION_B1)/stamp $(REVISION_B)/done
	rm -rf $(REVISION_B1)/rtl $(REVISION_B1)/tb
	mkdir -p $(REVISION_B1)
	cp -r $(REVISION_B)/rtl $(REVISION_B)/tb $(REVISION_B1)/
	patch -d $(REVISION_B1) -p1 --no-backup-if-mismatch -s < eco/axi_reset.patch
	patch -d $(REVISION_B1) -p1 --no-backup-if-mismatch -s < eco/axi_reset_bench_b.patch
	@touch $@

$(RTL_$(A1_LEVEL)): $(REVISION_A1)/done ;
$(RTL_$(B1_LEVEL)): $(REVISION_B1)/done ;
revision-a1: $(REVISION_A1)/done
revision-b1: $(REVISION_B1)/done

# STAGE INPUTS
# Besides these, a stage reads the database of the stage before it. The top
# is placed with the abstract and timing views of the routed lane, and its
# GDS takes in the lane's.
# An ECO stage also reads the updated kit, and the ECO trial its own settings.
# A grade's stage reads the updated kit and the grade's settings and SDC, and
# its floorplan the 1.0625 GHz level's floorplan.
settings = flow/$(call level_design,$(1)).tcl constraints/$(call level_design,$(1))_func.sdc \
  constraints/$(call level_design,$(1))_shift.sdc flow/kit.tcl flow/setup.tcl flow/checks.tcl tools/tools.mk \
  $(wildcard tools/hooks/*.tcl) $(if $(filter %_eco %_trial %_$(GRADE),$(1)),build/kit_update/banned.txt) \
  $(if $(filter %_trial,$(1)),flow/eco_trial.tcl) \
  $(if $(filter %_$(GRADE),$(1)),flow/$(1).tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc) \
  $(if $(filter %_spare %_fix,$(1)),flow/$(call level_design,$(1))_spare.tcl build/kit_update/banned.txt) \
  $(if $(filter $(B1_LEVEL),$(1)),flow/spantik_cpr_spare.tcl $(call mend_settings,$(1))) \
  $(if $(filter $(A1_LEVEL),$(1)),flow/spantik_cpr_$(GRADE).tcl constraints/spantik_cpr_$(GRADE)_func.sdc \
    constraints/spantik_cpr_$(GRADE)_shift.sdc $(call mend_settings,$(1)))
mend_settings = flow/$(1).tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/axi_reset.sdc \
  build/kit_update/banned.txt
frozen_floorplan = $(if $(filter %_$(GRADE),$(1)),build/$(call level_design,$(1))/2_floorplan.def)
SETTINGS = $(call settings,$*)
LANE_VIEWS := $(addprefix build/cpr_lane/views/,cpr_lane.lef cpr_lane_slow.lib cpr_lane_typical.lib cpr_lane_fast.lib)
ECO_LANE_VIEWS := $(subst build/cpr_lane/,build/cpr_lane_eco/,$(LANE_VIEWS))
VIEWS_cpr_lane :=
VIEWS_spantik_cpr := $(LANE_VIEWS)
VIEWS_cpr_lane_eco :=
VIEWS_spantik_cpr_eco := $(ECO_LANE_VIEWS)
BLOCK_GDS_cpr_lane :=
BLOCK_GDS_spantik_cpr := build/cpr_lane/6_final.gds
BLOCK_GDS_cpr_lane_eco :=
BLOCK_GDS_spantik_cpr_eco := build/cpr_lane_eco/6_final.gds
BLOCK_GDS_cpr_lane_trial :=
BLOCK_GDS_spantik_cpr_trial := $(BLOCK_GDS_spantik_cpr_eco)
VIEWS_cpr_lane_trial :=
VIEWS_spantik_cpr_trial := $(ECO_LANE_VIEWS)
GRADE_LANE_VIEWS := $(subst build/cpr_lane/,build/cpr_lane_$(GRADE)/,$(LANE_VIEWS))
VIEWS_cpr_lane_$(GRADE) :=
VIEWS_spantik_cpr_$(GRADE) := $(GRADE_LANE_VIEWS)
BLOCK_GDS_cpr_lane_$(GRADE) :=
BLOCK_GDS_spantik_cpr_$(GRADE) := build/cpr_lane_$(GRADE)/6_final.gds
SPARE_LANE_VIEWS := $(subst build/cpr_lane/,build/cpr_lane_spare/,$(LANE_VIEWS))
VIEWS_cpr_lane_spare :=
VIEWS_spantik_cpr_spare := $(SPARE_LANE_VIEWS)
VIEWS_$(FIX_LEVEL) := $(SPARE_LANE_VIEWS)
VIEWS_$(B1_LEVEL) := $(SPARE_LANE_VIEWS)
VIEWS_$(A1_LEVEL) := $(GRADE_LANE_VIEWS)
BLOCK_GDS_cpr_lane_spare :=
BLOCK_GDS_spantik_cpr_spare := build/cpr_lane_spare/6_final.gds
BLOCK_GDS_$(FIX_LEVEL) := build/cpr_lane_spare/6_final.gds
BLOCK_GDS_$(B1_LEVEL) := build/cpr_lane_spare/6_final.gds
BLOCK_GDS_$(A1_LEVEL) := build/cpr_lane_$(GRADE)/6_final.gds

# CONTENT STAMPS
# A stage depends on the stamp of its inputs. The stamp is the hash of their
# contents and of the tool versions, and is rewritten only when that hash
# changes, so a stage is redone when an input changes, not when it is
# merely touched or rebuilt alike.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(TOOL_VERSIONS) $(THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/%/stamps/synth: $$(RTL_$$*) $$(SETTINGS) tools/synth.tcl FORCE
	$(stamp)
build/%/stamps/floorplan: build/%/synth.v flow/$$(call level_design,$$*)_floorplan.tcl flow/$$(call level_design,$$*)_pdn.tcl \
  flow/frozen_floorplan.tcl   $$(call frozen_floorplan,$$*) $$(VIEWS_$$*) $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/scan: build/%/2_floorplan.odb flow/scan_swap.tcl $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/gpl: build/%/2_scan.odb flow/global_place.tcl $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/chains: build/%/3_gpl.odb flow/scan_stitch.tcl flow/check_shift.tcl $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/place: build/%/3_chains.odb flow/detail_place.tcl $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/equiv: build/%/3_place.odb flow/equiv_netlist.tcl tools/equiv.tcl $$(RTL_$$*) $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/cts: build/%/3_place.odb flow/clock_tree.tcl flow/shift_hold.tcl $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/grt: build/%/4_cts.odb flow/global_route.tcl $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/route: build/%/5_1_grt.odb flow/detail_route.tcl flow/shift_round.tcl flow/eco_round.tcl $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/fill: build/%/5_2_route.odb flow/fill.tcl $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/final: build/%/5_3_fill.odb flow/final.tcl flow/final_timing.tcl $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/gds: build/%/6_final.def $$(BLOCK_GDS_$$*) $$(SETTINGS) FORCE
	$(stamp)
build/%/stamps/views: build/%/6_final.odb flow/views.tcl $$(SETTINGS) FORCE
	$(stamp)
build/%_eco/stamps/eco: build/%/6_final.odb flow/eco.tcl flow/shift_round.tcl flow/eco_round.tcl $$(call settings,$$*_eco) $$(VIEWS_$$*_eco) FORCE
	$(stamp)
build/%_trial/stamps/eco: build/%/6_final.odb flow/eco.tcl flow/shift_round.tcl flow/eco_round.tcl $$(call settings,$$*_trial) $$(VIEWS_$$*_trial) FORCE
	$(stamp)
build/%_spare/stamps/spare: build/%_eco/6_final.odb flow/spare.tcl flow/eco_round.tcl flow/shift_round.tcl \
  $$(call settings,$$*_spare) $$(VIEWS_$$*_spare) FORCE
	$(stamp)
build/$(FIX_LEVEL)/stamps/fix: build/spantik_cpr_spare/6_final.odb flow/fix.tcl eco/revision_b_fix.tcl \
  $(call settings,$(FIX_LEVEL)) $(VIEWS_$(FIX_LEVEL)) FORCE
	$(stamp)
build/$(B1_LEVEL)/stamps/fix: build/$(FIX_LEVEL)/6_final.odb flow/fix.tcl eco/axi_reset_b1.tcl \
  $(call settings,$(B1_LEVEL)) $(VIEWS_$(B1_LEVEL)) FORCE
	$(stamp)
build/$(A1_LEVEL)/stamps/eco: build/spantik_cpr_$(GRADE)/6_final.odb flow/eco_cells.tcl flow/eco_round.tcl eco/axi_reset_a1.tcl \
  $(call settings,$(A1_LEVEL)) $(VIEWS_$(A1_LEVEL)) FORCE
	$(stamp)
build/kit_update/stamp: scripts/kit_update.py FORCE
	$(stamp)

# SYNTHESIS
build/%/synth.v: build/%/stamps/synth
	$(call synthesize,$*)

# FLOORPLAN, POWER GRID AND SCAN FLOPS
build/%/2_floorplan.odb: build/%/stamps/floorplan
	$(call layout,$*,flow/$(call level_design,$*)_floorplan.tcl,2_floorplan)

build/%/2_scan.odb: build/%/stamps/scan
	$(call layout,$*,flow/scan_swap.tcl,2_scan)

# GLOBAL PLACEMENT AND SCAN CHAINS
build/%/3_gpl.odb: build/%/stamps/gpl
	$(call layout,$*,flow/global_place.tcl,3_gpl)

build/%/3_chains.odb: build/%/stamps/chains
	$(call layout,$*,flow/scan_stitch.tcl,3_chains)
	$(call layout,$*,flow/check_shift.tcl,3_chains_shift)

# DETAILED PLACEMENT WITH REPAIR
build/%/3_place.odb: build/%/stamps/place
	$(call layout,$*,flow/detail_place.tcl,3_place)

# KIT UPDATE
# The updated kit is built from the installed one by script, and never
# committed.
build/kit_update/banned.txt: build/kit_update/stamp
	python3 scripts/kit_update.py --platform $(PLATFORM) --out $(@D)

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan_en held low.
build/%/equiv.pass: build/%/stamps/equiv
	@rm -f $@
	$(call layout,$*,flow/equiv_netlist.tcl,3_place_equiv)
	$(call equivalence,$*,build/$*/3_place.equiv.v)
	@touch $@

# CLOCK TREE
# Functional mode first, then hold in shift mode on the scan enable paths.
build/%/4_cts.odb: build/%/stamps/cts
	$(call layout,$*,flow/clock_tree.tcl,4_1_cts)
	$(call layout,$*,flow/shift_hold.tcl,4_cts,FROM=4_1_cts TO=4_cts)

# ROUTING AND FILL
build/%/5_1_grt.odb: build/%/stamps/grt
	$(call layout,$*,flow/global_route.tcl,5_1_grt)

# Hold is repaired on the routes in functional mode, then in shift mode.
build/%/5_2_route.odb: build/%/stamps/route
	$(call layout,$*,flow/detail_route.tcl,5_2_route)
	$(call layout,$*,flow/shift_round.tcl,5_2_shift,FROM=5_2_func TO=5_2_route)

build/%/5_3_fill.odb: build/%/stamps/fill
	$(call layout,$*,flow/fill.tcl,5_3_fill)

# KIT-UPDATE ECO
# The ECO starts from the level's final database, with the updated kit, and
# is followed by a hold round in shift mode. It writes its result where the
# fill stage would, so that the final stages, the GDS and the views are made
# as for the frozen level.
build/%_eco/5_3_fill.odb: build/%_eco/stamps/eco
	$(call layout,$*_eco,flow/eco.tcl,5_eco)
	$(call layout,$*_eco,flow/shift_round.tcl,5_eco_shift,FROM=5_eco TO=5_3_fill)

# ECO TRIAL
# The frozen levels hold no banned cell, so the ECO's replacement and repair
# rounds have nothing to do. The trial runs the same ECO on both frozen
# levels with the extra bans and hold margin of flow/eco_trial.tcl, so that
# both rounds work, then our checks and the sign-off command on the result.
# The top's trial holds the lane's real ECO. It is no deliverable.
build/%_trial/5_3_fill.odb: build/%_trial/stamps/eco
	$(call layout,$*_trial,flow/eco.tcl,5_eco)
	$(call layout,$*_trial,flow/shift_round.tcl,5_eco_shift,FROM=5_eco TO=5_3_fill)

# SPARE CELLS
# Spare clusters go into free sites of the kit-update ECO database, with
# their tie nets and scan links, followed by hold rounds in functional and
# shift mode that only insert buffers. The stage writes where the fill stage
# would, so that the final stages, the GDS and the views are made as for the
# frozen level.
build/%_spare/5_3_fill.odb: build/%_spare/stamps/spare
	$(call layout,$*_spare,flow/spare.tcl,5_spare)
	$(call layout,$*_spare,flow/shift_round.tcl,5_spare_shift,FROM=5_spare TO=5_3_fill)

# METAL-ONLY FIX
# Revision B on the spare top's cells, by rewiring alone: the changes are
# listed in eco/revision_b_fix.tcl, and the stage stops on any name that it
# does not find. No cell is added, removed, resized or moved.
build/$(FIX_LEVEL)/5_3_fill.odb: build/$(FIX_LEVEL)/stamps/fix
	$(call layout,$(FIX_LEVEL),flow/fix.tcl,5_fix,FIX_START=build/spantik_cpr_spare FIX_LIST=eco/revision_b_fix.tcl)

# AXI RESET MEND
# Revision B1 on two more of the fixed top's spare cells, by rewiring alone,
# as revision B was. The grade's top takes two new gates by an ECO round,
# with every other cell locked in its place.
build/$(B1_LEVEL)/5_3_fill.odb: build/$(B1_LEVEL)/stamps/fix
	$(call layout,$(B1_LEVEL),flow/fix.tcl,5_fix,FIX_START=build/$(FIX_LEVEL) FIX_LIST=eco/axi_reset_b1.tcl)

build/$(A1_LEVEL)/5_3_fill.odb: build/$(A1_LEVEL)/stamps/eco
	$(call layout,$(A1_LEVEL),flow/eco_cells.tcl,5_eco,ECO_START=build/spantik_cpr_$(GRADE) ECO_LIST=eco/axi_reset_a1.tcl)


# FINAL DATABASE, PARASITICS AND TIMING
# Timing is reported at the slow and fast corners with the extracted
# parasitics, one mode a session.
build/%/6_final.odb build/%/6_final.def: build/%/stamps/final
	$(call layout,$*,flow/final.tcl,6_final)
	$(call layout,$*,flow/final_timing.tcl,6_final_func,MODE=func)
	$(call layout,$*,flow/final_timing.tcl,6_final_shift,MODE=shift)
	@grep -h -e '^func ' -e '^shift ' build/$*/6_final_func.log build/$*/6_final_shift.log

# GDS
# KLayout streams the final DEF with the platform's layer map and the
# standard cells' layouts. The memories have no layout and stay empty cells.
# The technology file is made in the build folder, because its LEF paths
# count from the DEF's folder. KLayout warns that the DEF's 1000 units per
# micron differ from the GDS grid of 0.25 nm, and scales them exactly.
PLATFORM := $(FLOW_HOME)/platforms/asap7
TECH_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
MACRO_LEFS_cpr_lane := $(PLATFORM)/lef/fakeregfile_64x64.lef
MACRO_LEFS_spantik_cpr := $(PLATFORM)/lef/fakeram7_256x32.lef build/cpr_lane/views/cpr_lane.lef
MACRO_LEFS_cpr_lane_eco := $(MACRO_LEFS_cpr_lane)
MACRO_LEFS_spantik_cpr_eco := $(PLATFORM)/lef/fakeram7_256x32.lef build/cpr_lane_eco/views/cpr_lane.lef
MACRO_LEFS_cpr_lane_trial := $(MACRO_LEFS_cpr_lane)
MACRO_LEFS_spantik_cpr_trial := $(MACRO_LEFS_spantik_cpr_eco)
MACRO_LEFS_cpr_lane_$(GRADE) := $(MACRO_LEFS_cpr_lane)
MACRO_LEFS_spantik_cpr_$(GRADE) := $(PLATFORM)/lef/fakeram7_256x32.lef build/cpr_lane_$(GRADE)/views/cpr_lane.lef
MACRO_LEFS_cpr_lane_spare := $(MACRO_LEFS_cpr_lane)
MACRO_LEFS_spantik_cpr_spare := $(PLATFORM)/lef/fakeram7_256x32.lef build/cpr_lane_spare/views/cpr_lane.lef
MACRO_LEFS_$(FIX_LEVEL) := $(MACRO_LEFS_spantik_cpr_spare)
MACRO_LEFS_$(B1_LEVEL) := $(MACRO_LEFS_spantik_cpr_spare)
MACRO_LEFS_$(A1_LEVEL) := $(MACRO_LEFS_spantik_cpr_$(GRADE))

build/%/6_final.gds: build/%/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output build/$*/klayout.lyt --lef-files $(TECH_LEFS) $(MACRO_LEFS_$*) --reference-dir build/$*
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(call level_design,$*) -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(CELL_GDS) $(BLOCK_GDS_$*)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=build/$*/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > build/$*/6_final_gds.log 2>&1 || { tail -20 build/$*/6_final_gds.log; exit 1; }
	@! grep -e '^\[ERROR\]' -e 'Warning' build/$*/6_final_gds.log | grep -v 'DEF UNITS does not match'

# VIEWS
# The abstract and one timing model a corner, from the routed database, each
# corner in its own session.
build/%/views.done: build/%/stamps/views
	$(call layout,$*,flow/views.tcl,views_slow,CORNER=slow)
	$(call layout,$*,flow/views.tcl,views_typical,CORNER=typical)
	$(call layout,$*,flow/views.tcl,views_fast,CORNER=fast)
	@touch $@
$(LANE_VIEWS): build/cpr_lane/views.done ;
$(ECO_LANE_VIEWS): build/cpr_lane_eco/views.done ;
$(GRADE_LANE_VIEWS): build/cpr_lane_$(GRADE)/views.done ;
$(SPARE_LANE_VIEWS): build/cpr_lane_spare/views.done ;

# HAND-OFF
# GDS, abstract, Liberty and SPEF of each corner, netlist, SDC of each mode
# and the pin placement that the flow wrote. An ECO level's files keep the
# design's name in a folder of their own.
# Revision B's levels also hand off their spare cells with places, and the
# fixed top the masks that it changes.
HANDOFF_EXTRA_cpr_lane_spare := build/cpr_lane_spare/spare_cells.txt
HANDOFF_EXTRA_spantik_cpr_spare := build/spantik_cpr_spare/spare_cells.txt
HANDOFF_EXTRA_$(FIX_LEVEL) := build/$(FIX_LEVEL)/spare_cells.txt build/$(FIX_LEVEL)/masks.txt
HANDOFF_EXTRA_$(B1_LEVEL) := build/$(B1_LEVEL)/spare_cells.txt build/$(B1_LEVEL)/masks.txt

build/handoff/%/done: build/%/6_final.gds build/%/views.done $$(HANDOFF_EXTRA_$$*)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(if $(HANDOFF_EXTRA_$*),cp $(HANDOFF_EXTRA_$*) $(@D)/)
	design=$(call level_design,$*); \
	cp build/$*/6_final.gds $(@D)/$$design.gds && \
	cp build/$*/6_final.v $(@D)/$$design.v && \
	cp build/$*/6_final.pins $(@D)/$$design.pins && \
	cp build/$*/views/$$design.lef $(@D)/$$design.lef && \
	for corner in slow typical fast; do \
	  cp build/$*/views/$${design}_$$corner.lib $(@D)/$${design}_$$corner.lib && \
	  cp build/$*/6_final_$$corner.spef $(@D)/$${design}_$$corner.spef || exit 1; \
	done && \
	for mode in func shift; do cp build/$*/6_final_$$mode.sdc $(@D)/$${design}_$$mode.sdc || exit 1; done
	@touch $@

# SPARE CELLS AND MASKS
# The reach check writes the spare cells with their places, and fails the
# list on a missing cluster, a short reach or a spare in a keep-out. The
# mask list compares the fixed GDS with the spare top's layer by layer and
# fails if a base layer differs.
build/%/spare_cells.txt: build/%/6_final.def scripts/spare_reach.tcl flow/$$(call level_design,$$*)_spare.tcl
	LEVEL=$(call level_design,$*) KIT=update GRADE=spare DEF=$< LANE_LEF=build/cpr_lane_spare/views/cpr_lane.lef \
	  SPARE_LIST=$@ openroad -no_init -no_splash -exit scripts/spare_reach.tcl > build/$*/spare_reach.log 2>&1 \
	  || { tail -20 build/$*/spare_reach.log; exit 1; }
	@grep '^PASS spare_reach' build/$*/spare_reach.log

build/$(FIX_LEVEL)/masks.txt: build/$(FIX_LEVEL)/6_final.gds build/spantik_cpr_spare/6_final.gds scripts/mask_list.py
	klayout -zz -rd spare_gds=build/spantik_cpr_spare/6_final.gds -rd fix_gds=$< -rd out_file=$@ -rd threads=4 \
	  -r scripts/mask_list.py > build/$(FIX_LEVEL)/mask_list.log 2>&1 || { tail -20 build/$(FIX_LEVEL)/mask_list.log; exit 1; }
	@grep -e '^masks' -e '^PASS' build/$(FIX_LEVEL)/mask_list.log

# Revision B1's masks are those that differ from revision B's.
build/$(B1_LEVEL)/masks.txt: build/$(B1_LEVEL)/6_final.gds build/$(FIX_LEVEL)/6_final.gds scripts/mask_list.py
	klayout -zz -rd spare_gds=build/$(FIX_LEVEL)/6_final.gds -rd fix_gds=$< -rd out_file=$@ -rd threads=4 \
	  -r scripts/mask_list.py > build/$(B1_LEVEL)/mask_list.log 2>&1 || { tail -20 build/$(B1_LEVEL)/mask_list.log; exit 1; }
	@grep -e '^masks' -e '^PASS' build/$(B1_LEVEL)/mask_list.log

# PICTURES
# The router draws no picture, so OpenROAD does. The picture is cut to 800
# pixels and 16 colours to stay small.
doc/images/%_placed.png: build/%/3_place.odb flow/picture.tcl
	@mkdir -p doc/images
	DESIGN=$(call level_design,$*) $(call level_env,$*) RESULTS=build/$* STAGE=3_place QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/build/$* \
	  openroad -no_init -no_splash -exit flow/picture.tcl > build/$*/picture.log 2>&1 \
	  || { tail -20 build/$*/picture.log; exit 1; }
	convert build/$*/3_place.png -resize '800x>' -colors 16 png8:$@

doc/images/%_routed.png: build/%/6_final.def flow/picture.tcl
	@mkdir -p doc/images
	DESIGN=$(call level_design,$*) $(call level_env,$*) RESULTS=build/$* STAGE=6_final QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/build/$* \
	  openroad -no_init -no_splash -exit flow/picture.tcl > build/$*/picture_routed.log 2>&1 \
	  || { tail -20 build/$*/picture_routed.log; exit 1; }
	convert build/$*/6_final.png -resize '800x>' -colors 16 png8:$@

# TARGETS
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-synth: build/$(level)/synth.v))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-floorplan: build/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-place: build/$(level)/3_place.odb))
$(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS) $(SPARE_LEVELS) $(FIX_LEVEL) $(MEND_LEVELS),$(eval $(level)-route: build/$(level)/6_final.odb build/$(level)/6_final.gds))
$(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS) $(SPARE_LEVELS) $(FIX_LEVEL) $(MEND_LEVELS),$(eval $(level)-views: build/handoff/$(level)/done))
$(foreach level,$(FIX_LEVEL) $(MEND_LEVELS),$(eval $(level)-synth: build/$(level)/synth.v))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-equiv: build/$(level)/equiv.pass))
lane-%: cpr_lane-% ;
top-%: spantik_cpr-% ;

place: cpr_lane-place spantik_cpr-place

route: cpr_lane-route spantik_cpr-route

views: cpr_lane-views spantik_cpr-views

eco: $(foreach level,$(ECO_LEVELS),$(level)-route $(level)-views)

# Revision B: both spare levels and the fixed top, routed, with their views,
# and revision B's synthesis.
revb: $(foreach level,$(SPARE_LEVELS) $(FIX_LEVEL),$(level)-route $(level)-views) $(FIX_LEVEL)-synth

# The AXI reset mend: revision B1's top and the grade's top, routed, with
# their views and their revisions' synthesis.
mend: $(foreach level,$(MEND_LEVELS),$(level)-route $(level)-views $(level)-synth)

# The 1250 MHz grade: both levels routed, with their views and proofs.
grade: $(foreach level,$(GRADE_LEVELS),$(level)-route $(level)-views $(level)-equiv)

handoff: views eco grade revb mend

# SIGN-OFF
# Both levels, their ECOs, the 1250 MHz grade, revision B and the two tops
# with the AXI reset mend from a clean tree, the released DEFs against their recorded sums, then the sign-off
# command on each lane ahead of its top, since the top's levels check reads
# the lane's run, and the project's own checks. Every step runs, and the
# target fails at the end if any failed. With RECORD=1 the runs write their figures to
# runs/signoff.csv. With RELEASE=1 they hold the design to the release bars,
# where the extra clock-gate bench does not count, and compare the figures
# with the record, so a release run cannot record.
SIGNOFF_FLAGS := $(if $(RELEASE),--release,$(if $(RECORD),--record))

# Each step is a recipe line of its own, so that make -n prints the sign-off
# runs and does not start them, as it would on a line that also calls make.
SIGNOFF_FAILED := build/signoff.failed

signoff:
	$(MAKE) clean
	$(MAKE) all
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) check-released || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/cpr_lane.toml || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/spantik_cpr.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) checks || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/cpr_lane_eco.toml || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/spantik_cpr_eco.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) checks ECO=1 || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/cpr_lane_$(GRADE).toml || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/spantik_cpr_$(GRADE).toml || touch $(SIGNOFF_FAILED)
	$(MAKE) checks GRADE=$(GRADE) || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/cpr_lane_spare.toml || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/spantik_cpr_spare.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) checks SPARE=1 || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/$(FIX_LEVEL).toml || touch $(SIGNOFF_FAILED)
	$(MAKE) checks FIX=1 || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/$(B1_LEVEL).toml || touch $(SIGNOFF_FAILED)
	$(MAKE) checks B1=1 || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_FLAGS) signoff/$(A1_LEVEL).toml || touch $(SIGNOFF_FAILED)
	$(MAKE) checks A1=1 || touch $(SIGNOFF_FAILED)
	$(MAKE) xcheck || touch $(SIGNOFF_FAILED)
	$(MAKE) xcheck SIM_PERIOD_NS=0.8 SIM_DIR=build/sim_$(GRADE) || touch $(SIGNOFF_FAILED)
	$(MAKE) xcheck REVISION=B || touch $(SIGNOFF_FAILED)
	$(MAKE) xcheck REVISION=B1 || touch $(SIGNOFF_FAILED)
	$(MAKE) xcheck REVISION=A1 SIM_PERIOD_NS=0.8 || touch $(SIGNOFF_FAILED)
	$(MAKE) formal || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: a step failed"; exit 1; fi

equiv: cpr_lane-equiv spantik_cpr-equiv

# RELEASED LAYOUTS
# Every released level rebuilds to the same routed DEF: the frozen, ECO and
# grade levels with the SHA-256 sums of runs record 34, revision B's with
# those of runs record 35, and the two mended tops with those of runs record
# 36. A missing DEF fails.
RELEASED_SUMS ?= runs/released_defs.sha256

check-released:
	sha256sum --check --strict $(RELEASED_SUMS)

# FORMAL
# The AXI ready gate's proof at the minimum reset lengths, the same check with
# a one-cycle AXI reset, which must fail, and the covers that show the proof's
# environment reaches an AXI reset during a core access.
# Then the proof that top mutant 111 reaches no taken cycle, with its
# expected failure and covers. The window with the mutant is generated from
# the RTL, so that it follows every change to the window.
FORMAL_JOBS ?= 2

build/formal/cpr_window_mutant.sv: rtl/cpr_window.sv formal/window_mutant.py
	python3 formal/window_mutant.py $< $@

formal: build/formal/cpr_window_mutant.sv
	cd formal && sby -f -j $(FORMAL_JOBS) --prefix ../build/formal/ready_gate ready_gate.sby
	cd formal && sby -f -j $(FORMAL_JOBS) --prefix ../build/formal/window_reset window_reset.sby

# DRC REVIEW
# The sign-off draws a sample of each die's 10 um windows for its DRC. These
# seeds, the release draw (seed 0) among them, together take every window of
# the built levels, and the review fails unless each run is clean and no
# window is left out. The top's 30 runs take about five hours on 7 cores.
DRC_CORES ?= 7
DRC_SEEDS_cpr_lane := 0 4 6 34
DRC_SEEDS_spantik_cpr := 0 2 3 4 5 6 7 8 9 10 11 12 13 14 15 1593 15861 44242 52571 59553 \
  193500 206730 237942 301840 523414 560972 807128 822683 1091034 1213827

drc-review:
	$(foreach level,$(LEVELS),scripts/drc_review.sh signoff/$(level).toml $(DRC_CORES) $(DRC_SEEDS_$(level)) && \
	  python3 scripts/drc_windows.py --all $(addprefix build/drc_review/$(level)_s,$(DRC_SEEDS_$(level))) &&) true

images: $(foreach level,$(LEVELS),doc/images/$(level)_placed.png doc/images/$(level)_routed.png) \
  doc/images/spantik_cpr_$(GRADE)_routed.png doc/images/$(FIX_LEVEL)_routed.png \
  doc/images/cpr_lane_spare_spares.png doc/images/$(FIX_LEVEL)_spares.png doc/images/$(B1_LEVEL)_spares.png \
  doc/images/$(A1_LEVEL)_routed.png

# Revision B's spare clusters over the macros, those that the fix takes in
# red.
doc/images/cpr_lane_spare_spares.png: build/cpr_lane_spare/6_final.def build/cpr_lane_spare/spare_cells.txt scripts/spare_map.py
	python3 scripts/spare_map.py --def $< --spares build/cpr_lane_spare/spare_cells.txt \
	  --lef $(PLATFORM)/lef/fakeregfile_64x64.lef --scale 6 --out $@

doc/images/$(FIX_LEVEL)_spares.png: build/$(FIX_LEVEL)/6_final.def build/$(FIX_LEVEL)/spare_cells.txt eco/revision_b_fix.tcl \
  scripts/spare_map.py build/cpr_lane_spare/views/cpr_lane.lef
	python3 scripts/spare_map.py --def $< --spares build/$(FIX_LEVEL)/spare_cells.txt --lef $(PLATFORM)/lef/fakeram7_256x32.lef \
	  --lef build/cpr_lane_spare/views/cpr_lane.lef --taken eco/revision_b_fix.tcl --out $@

# Revision B1's clusters, with the cells that revisions B and B1 take in red.
doc/images/$(B1_LEVEL)_spares.png: build/$(B1_LEVEL)/6_final.def build/$(B1_LEVEL)/spare_cells.txt eco/revision_b_fix.tcl \
  eco/axi_reset_b1.tcl scripts/spare_map.py build/cpr_lane_spare/views/cpr_lane.lef
	python3 scripts/spare_map.py --def $< --spares build/$(B1_LEVEL)/spare_cells.txt --lef $(PLATFORM)/lef/fakeram7_256x32.lef \
	  --lef build/cpr_lane_spare/views/cpr_lane.lef --taken eco/revision_b_fix.tcl --taken eco/axi_reset_b1.tcl --out $@

# The ECO trial of both levels, with our checks and the sign-off command.
# The top's trial reads the lane's ECO, so the lane's sign-off runs first.
TRIAL_FAILED := build/eco_trial.failed

eco-trial: $(foreach level,$(LEVELS),build/$(level)_trial/6_final.odb build/$(level)_trial/6_final.gds)
	@rm -f $(TRIAL_FAILED)
	$(MAKE) checks TRIAL=1 || touch $(TRIAL_FAILED)
	signoff run signoff/cpr_lane_trial.toml || touch $(TRIAL_FAILED)
	signoff run signoff/spantik_cpr_trial.toml || touch $(TRIAL_FAILED)
	@if [ -e $(TRIAL_FAILED) ]; then echo "eco-trial: a step failed"; exit 1; fi

# Every result that the README gives: the release sign-off, the ECO trial
# and the DRC review, about seven hours in all.
results:
	$(MAKE) signoff RELEASE=1
	$(MAKE) eco-trial
	$(MAKE) drc-review

# The lane through placement, then its last netlist against the RTL.
ci-flow: cpr_lane-place cpr_lane-equiv

ci:
	scripts/ci.sh

clean:
	rm -rf $(addprefix build/,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS) $(addsuffix _trial,$(LEVELS)) $(SPARE_LEVELS) $(FIX_LEVEL) \
	  $(MEND_LEVELS) handoff kit_update revision_b revision_a1 revision_b1)

FORCE:
