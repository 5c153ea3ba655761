include tools/tools.mk
-include tools/sim.mk

.DEFAULT_GOAL := all
LEVELS := cpr_lane spantik_cpr

# One tool runs at a time, so that the flow keeps to its thread count.
.NOTPARALLEL:
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all place equiv ci ci-flow images clean FORCE \
  $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-equiv)

all: place equiv

# RTL
RTL_cpr_lane := rtl/spantik_pkg.sv rtl/cpr_clock_gate.sv rtl/cpr_delay_ram.sv \
  $(sort $(wildcard rtl/lane_*.sv)) rtl/cpr_lane.sv
RTL_spantik_cpr := rtl/spantik_pkg.sv $(filter-out rtl/spantik_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# STAGE INPUTS
# Besides these, a stage reads the database of the stage before it. The top
# is placed with the lane's abstract and timing views.
SETTINGS = flow/$*.tcl constraints/$*_func.sdc constraints/$*_shift.sdc flow/setup.tcl flow/checks.tcl tools/tools.mk
LANE_VIEWS := $(addprefix build/cpr_lane/views/,cpr_lane.lef cpr_lane_slow.lib cpr_lane_typical.lib cpr_lane_fast.lib)
VIEWS_cpr_lane :=
VIEWS_spantik_cpr := $(LANE_VIEWS)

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
build/%/stamps/floorplan: build/%/synth.v flow/%_floorplan.tcl flow/%_pdn.tcl $$(VIEWS_$$*) $$(SETTINGS) FORCE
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
build/cpr_lane/stamps/views: build/cpr_lane/3_place.odb flow/lane_views.tcl \
  flow/cpr_lane.tcl constraints/cpr_lane_shift.sdc tools/tools.mk FORCE
	$(stamp)

# SYNTHESIS
build/%/synth.v: build/%/stamps/synth
	$(call synthesize,$*)

# FLOORPLAN, POWER GRID AND SCAN FLOPS
build/%/2_floorplan.odb: build/%/stamps/floorplan
	$(call layout,$*,flow/$*_floorplan.tcl,2_floorplan)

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

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan_en held low.
build/%/equiv.pass: build/%/stamps/equiv
	@rm -f $@
	$(call layout,$*,flow/equiv_netlist.tcl,3_place_equiv)
	$(call equivalence,$*,build/$*/3_place.equiv.v)
	@touch $@

# LANE VIEWS
# The abstract and one timing model a corner, each corner in its own session.
$(LANE_VIEWS) &: build/cpr_lane/stamps/views
	$(call layout,cpr_lane,flow/lane_views.tcl,views_slow,CORNER=slow)
	$(call layout,cpr_lane,flow/lane_views.tcl,views_typical,CORNER=typical)
	$(call layout,cpr_lane,flow/lane_views.tcl,views_fast,CORNER=fast)

# PICTURES
# The router draws no picture, so OpenROAD does. The picture is cut to 800
# pixels and 16 colours to stay small.
doc/images/%_placed.png: build/%/3_place.odb flow/picture.tcl
	@mkdir -p doc/images
	DESIGN=$* RESULTS=build/$* QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/build/$* \
	  openroad -no_init -no_splash -exit flow/picture.tcl > build/$*/picture.log 2>&1 \
	  || { tail -20 build/$*/picture.log; exit 1; }
	convert build/$*/3_place.png -resize '800x>' -colors 16 png8:$@

# TARGETS
$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: build/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-equiv: build/$(level)/equiv.pass))
lane-%: cpr_lane-% ;
top-%: spantik_cpr-% ;

place: cpr_lane-place spantik_cpr-place

equiv: cpr_lane-equiv spantik_cpr-equiv

images: $(foreach level,$(LEVELS),doc/images/$(level)_placed.png)

# The lane through placement, then its last netlist against the RTL.
ci-flow: cpr_lane-place cpr_lane-equiv

ci:
	scripts/ci.sh

clean:
	rm -rf $(addprefix build/,$(LEVELS))

FORCE:
