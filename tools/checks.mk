# OWN CHECKS
# What sign-off does not measure, on the final databases of both levels. Each
# check runs every level and mode even after a failure, and fails at the end.
# With ECO=1 the same checks read the ECO levels' results, with TRIAL=1 the
# ECO trial's, whose top holds the lane's real ECO, and with GRADE=1250 those
# of the 1250 MHz grade, built on the updated kit with its own settings.
# Revision B adds SPARE=1, both spare levels, and FIX=1, the fixed top alone
# on the spare lane. Both also check the spare clusters, and FIX=1 lists the
# masks that the fix changes. The AXI reset mend adds B1=1, revision B1's top
# on the spare lane, with its spare clusters and its masks against revision
# B's, and A1=1, the grade's top with the mend on the grade's lane, held to
# the grade's settings.
# The Makefile sets GRADE for itself after reading this file, so only a
# value given to make selects here, and each selection is fixed now.
ECO ?=
TRIAL ?=
SPARE_SELECTION := $(if $(FIX),fix,$(if $(SPARE),spare))
MEND_SELECTION := $(if $(B1),b1,$(if $(A1),1250_a1))
RESULT := $(if $(MEND_SELECTION),_$(MEND_SELECTION),$(if $(SPARE_SELECTION),_$(SPARE_SELECTION),$(if \
  $(TRIAL),_trial,$(if $(ECO),_eco,$(if $(GRADE),_$(GRADE))))))
LANE_RESULT := $(if $(B1),_spare,$(if $(A1),_1250,$(if $(SPARE_SELECTION),_spare,$(if $(TRIAL),_eco,$(RESULT)))))
KIT_ENV := $(if $(A1),KIT=update GRADE=1250,$(if $(B1)$(SPARE_SELECTION),KIT=update,$(if $(TRIAL),KIT=update ECO_TRIAL=1,$(if \
  $(ECO),KIT=update,$(if $(GRADE),KIT=update GRADE=$(GRADE))))))
CHECKS_DIR ?= build/checks$(RESULT)
CHECK_LEVELS ?= $(if $(FIX)$(MEND_SELECTION),spantik_cpr,cpr_lane spantik_cpr)
CHECK_THREADS := 4
CHECK_SEED ?= 1
CHECK_STEPS ?= scan-shift flat-timing check-targets check-floorplan final-equiv$(if $(SPARE_SELECTION)$(B1), spare-reach)$(if \
  $(FIX)$(B1), mask-list)

# The revision B levels take their level's settings with the spare ones read
# last, as their flow does, and their own chain lists, since spare flops join
# the chains. The fixed top is proved against revision B's RTL.
SETTINGS_ENV := $(if $(MEND_SELECTION),KIT=update GRADE=$(MEND_SELECTION),$(if $(SPARE_SELECTION),KIT=update GRADE=spare,$(KIT_ENV)))
CHAIN_ENV := $(if $(SPARE_SELECTION)$(MEND_SELECTION),CHAIN_LIST=build/$${level}$(RESULT)/scan_chains.txt \
  LANE_CHAIN_LIST=build/cpr_lane$(LANE_RESULT)/scan_chains.txt )
EQUIV_RTL := $(if $(FIX),_fix,$(if $(MEND_SELECTION),_$(MEND_SELECTION)))
REPORT_ENV := $(if $(SPARE_SELECTION)$(MEND_SELECTION),REPORT_NAME=$${level}$(RESULT))$(if $(A1), STAGE_FOLDER=build/spantik_cpr_1250)
MASK_START := $(if $(B1),build/spantik_cpr_fix,build/spantik_cpr_spare)

.PHONY: checks scan-shift flat-timing check-targets check-floorplan final-equiv spare-reach mask-list

checks:
	@failed=; \
	for check in $(CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: passed"

# SCAN SHIFT
# The chain table and the run-time cell models come from scripts/scan_shift.tcl,
# then Poppy shifts every chain of the final netlist in four states. Only a
# log that ends the run with BENCH PASS and exit 0 passes.
scan-shift:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  folder=$(CHECKS_DIR)/scan_shift/$$level; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  if ! $(CHAIN_ENV)NETLIST=build/$${level}$(RESULT)/6_final.v LANE_NETLIST=build/cpr_lane$(LANE_RESULT)/6_final.v \
	    tclsh scripts/scan_shift.tcl $$level $$folder > $$folder/chains.log 2>&1; then \
	    cat $$folder/chains.log; echo "scan-shift $$level FAIL, no bench built"; failed=$$((failed + 1)); continue; \
	  fi; \
	  poppy sim -f $$folder/files.f --top scan_shift_tb -nospecify --seed $(CHECK_SEED) \
	    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $$folder/sim.log 2>&1; status=$$?; \
	  grep -e '^chain ' -e '^BENCH' $$folder/sim.log; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$folder/sim.log; then \
	    echo "scan-shift $$level PASS  $$folder/sim.log"; \
	  else \
	    tail -n 5 $$folder/sim.log; echo "scan-shift $$level FAIL  $$folder/sim.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# FLAT TIMING
# One laypnr session a mode and corner. Any warning of the timer fails the
# session, as in the flow's own layout steps.
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing; \
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CHECKS_DIR)/flat_timing/flat_$${mode}_$$corner.log; \
	    CORNER=$$corner MODE=$$mode RESULTS=$(CHECKS_DIR)/flat_timing \
	      TOP_NETLIST=build/spantik_cpr$(RESULT)/6_final.v LANE_NETLIST=build/cpr_lane$(LANE_RESULT)/6_final.v \
	      TOP_SPEF=build/spantik_cpr$(RESULT)/6_final_$$corner.spef LANE_SPEF=build/cpr_lane$(LANE_RESULT)/6_final_$$corner.spef \
	      TOP_SDC=build/spantik_cpr$(RESULT)/6_final_$$mode.sdc \
	      laypnr -threads $(CHECK_THREADS) -no_splash -exit flow/flat_timing.tcl > $$log 2>&1; status=$$?; \
	    grep -e '^flat ' -e '^level ' -e '^top ' -e '^u_lane' -e '^crossing ' -e 'ERROR' -e '^Error' $$log; \
	    if grep '\[WARNING STA-' $$log; then status=1; fi; \
	    if [ $$status -eq 0 ] && grep -q "^PASS flat timing $$mode $$corner" $$log; then \
	      echo "flat-timing $$mode $$corner PASS  $$log"; \
	    else \
	      echo "flat-timing $$mode $$corner FAIL  $$log"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# TARGETS
# The ECO, trial and grade levels are compared with the final layout of the
# 1.0625 GHz level, and the top is read with the abstract of its own lane.
check-targets:
	@mkdir -p $(CHECKS_DIR)/targets; \
	failed=0; \
	for level in $(CHECK_LEVELS); do \
	  log=$(CHECKS_DIR)/targets/$$level.log; \
	  LEVEL=$$level $(KIT_ENV) $(if $(RESULT),FROZEN_DEF=build/$$level/6_final.def) $(REPORT_ENV) \
	    LANE_LEF=build/cpr_lane$(LANE_RESULT)/views/cpr_lane.lef DEF=build/$${level}$(RESULT)/6_final.def NETLIST=build/$${level}$(RESULT)/6_final.v laypnr -threads $(CHECK_THREADS) -no_splash -exit scripts/check_targets.tcl > $$log 2>&1; status=$$?; \
	  grep -e '^PASS' -e '^MISS' -e '^OPEN' -e '^FIGURE' -e '^FAIL' -e '^ *open:' -e 'ERROR' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS check_targets $$level" $$log; then failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# FLOORPLAN ON THE ROUTED LAYOUT
# The floorplan check of CI, on each level's final DEF: utilization against
# the level's bound, pin edges, macro places and keep-outs, routing layers in
# the settings, and the scan chains' count, length and ends. A grade's is
# also compared with the 1.0625 GHz level's floorplan.
check-floorplan:
	@mkdir -p $(CHECKS_DIR)/floorplan; \
	failed=0; \
	for level in $(CHECK_LEVELS); do \
	  log=$(CHECKS_DIR)/floorplan/$$level.log; \
	  LEVEL=$$level $(KIT_ENV) DEF=build/$${level}$(RESULT)/6_final.def BASE_DEF=build/$$level/2_floorplan.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	  grep -e '^PASS' -e '^MISS' -e '^FAIL' -e 'ERROR' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS check_floorplan $$level" $$log; then failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# FINAL NETLIST EQUIVALENCE
# laypnr writes the routed (or ECO) database of each level as a netlist, and
# eqcheck proves it equal to the level's RTL with scan_en held low, as the
# flow does for the placed netlist. Only a log that ends with an EQUIVALENT
# verdict and exit 0 passes.
final-equiv:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  folder=$(CHECKS_DIR)/final_equiv/$$level; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  if ! DESIGN=$$level RESULTS=build/$${level}$(RESULT) FROM=6_final NETLIST=$$folder/net.v $(SETTINGS_ENV) \
	    laypnr -threads $(CHECK_THREADS) -no_splash -exit flow/equiv_netlist.tcl > $$folder/netlist.log 2>&1; then \
	    tail -n 5 $$folder/netlist.log; echo "final-equiv $$level FAIL, no netlist written"; failed=$$((failed + 1)); continue; \
	  fi; \
	  case $$level in \
	    cpr_lane) rtl="$(RTL_cpr_lane)";; \
	    spantik_cpr) rtl="$(RTL_spantik_cpr$(EQUIV_RTL))";; \
	    *) echo "final-equiv $$level FAIL, no RTL list"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  EQUIV_DIR=$$folder/equiv $(SETTINGS_ENV) tclsh tools/equiv.tcl $${level}$(RESULT) $$folder/net.v $$rtl \
	    > $$folder/equiv.log 2>&1; status=$$?; \
	  grep 'Verdict' $$folder/equiv.log; \
	  if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $$folder/equiv.log; then \
	    echo "final-equiv $${level}$(RESULT) PASS  $$folder/equiv.log"; \
	  else \
	    tail -n 5 $$folder/equiv.log; echo "final-equiv $${level}$(RESULT) FAIL  $$folder/equiv.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# SPARE CELLS
# The clusters of each revision B level: complete clusters, their count,
# reach and keep-outs, and at the top those by the register file. The list
# of spare cells with their places is kept for the hand-off.
spare-reach:
	@if [ -z "$(SPARE_SELECTION)$(B1)" ]; then echo "spare-reach FAIL, no spare level without SPARE=1, FIX=1 or B1=1"; exit 1; fi; \
	mkdir -p $(CHECKS_DIR)/spare_reach; \
	failed=0; \
	for level in $(CHECK_LEVELS); do \
	  log=$(CHECKS_DIR)/spare_reach/$$level.log; \
	  LEVEL=$$level $(SETTINGS_ENV) DEF=build/$${level}$(RESULT)/6_final.def \
	    LANE_LEF=build/cpr_lane$(LANE_RESULT)/views/cpr_lane.lef SPARE_LIST=$(CHECKS_DIR)/spare_reach/$${level}$(RESULT)_spares.txt \
	    openroad -no_init -no_splash -exit scripts/spare_reach.tcl > $$log 2>&1; status=$$?; \
	  grep -e '^PASS' -e '^MISS' -e '^OPEN' -e '^FIGURE' -e '^FAIL' -e 'ERROR' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS spare_reach $$level" $$log; then failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# MASK LIST
# The fixed top's GDS against the spare top's, and revision B1's against
# revision B's, layer by layer. Only metal and via layers may differ, and
# those that do are the masks to remake.
mask-list:
	@if [ -z "$(FIX)$(B1)" ]; then echo "mask-list FAIL, no fixed level without FIX=1 or B1=1"; exit 1; fi; \
	mkdir -p $(CHECKS_DIR)/mask_list; \
	log=$(CHECKS_DIR)/mask_list/mask_list.log; \
	klayout -zz -rd spare_gds=$(MASK_START)/6_final.gds -rd fix_gds=build/spantik_cpr$(RESULT)/6_final.gds \
	  -rd out_file=$(CHECKS_DIR)/mask_list/spantik_cpr$(RESULT)_masks.txt -rd threads=$(CHECK_THREADS) \
	  -r scripts/mask_list.py > $$log 2>&1; status=$$?; \
	grep -e '^masks' -e '^PASS' -e '^FAIL' -e 'ERROR' $$log; \
	if [ $$status -eq 0 ] && grep -q '^PASS mask_list' $$log; then \
	  echo "mask-list PASS  $$log"; \
	else \
	  echo "mask-list FAIL  $$log"; exit 1; \
	fi
