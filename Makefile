# emu_engine: synthesis to GDS with OpenROAD-flow-scripts on IHP SG13G2

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
WORK_HOME = build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/emu_engine/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/emu_engine/$(FLOW_VARIANT)
FLOORPLAN_TCL = $(WORK_HOME)/floorplan.tcl
MODES = flow func shift capture

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

# abc hangs under a long TMPDIR
export TMPDIR = /tmp

.PHONY: synth floorplan place cts grt route gds ci-flow ci-constraints timing

# Generated floorplan
$(FLOORPLAN_TCL): flow/floorplan.py
	mkdir -p $(WORK_HOME)
	$(PYTHON) flow/floorplan.py --tcl $@

# Flow stages, each from the database of the one before
synth:
	$(ORFS) synth

floorplan: $(FLOORPLAN_TCL)
	$(ORFS) floorplan

place: $(FLOORPLAN_TCL)
	$(ORFS) place

cts: $(FLOORPLAN_TCL)
	$(ORFS) cts

# Global route alone, to judge congestion before detailed routing
grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

# CI: synthesis and the flow through global placement
ci-flow: $(FLOORPLAN_TCL)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# The constraints of every mode, the macros and the supplies on that database
ci-constraints:
	for mode in $(MODES); do \
	  $(ORFS) run RUN_SCRIPT=flow/check_flow.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    MODE=$$mode ODB=$(RESULTS)/3_3_place_gp.odb || exit 1; \
	  if grep -E "WARNING STA-[0-9]+\].* not found" $(LOGS)/check_$$mode.log; then \
	    echo "ci-constraints: the $$mode constraints name objects that the design lacks"; exit 1; \
	  fi; \
	done

# Stage that the picture, the timing and the layout checks read
STAGE ?= 3_place

# Timing of a stage's database in each mode and corner. Each corner has a
# session of its own, as in sign-off, because with both loaded a generated
# clock's latency mixes them (slow launch against a fast capture).
timing:
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(STAGE)_$${mode}_$$corner \
	      ODB=$(RESULTS)/$(STAGE).odb MODE=$$mode CORNERS=$$corner \
	      OUT=$(WORK_HOME)/timing/$(FLOW_VARIANT)/$(STAGE)_$${mode}_$$corner || exit 1; \
	  done; \
	done
	cat $(WORK_HOME)/timing/$(FLOW_VARIANT)/$(STAGE)_*.summary

# ECO on the routed database, as a variant of its own: sign-off's parasitics
# of the routed base, repair against them, route the changed nets, then the
# flow's report and GDS
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/emu_engine/eco
ECO_PARASITICS = build/signoff/eco_parasitics
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES)
.PHONY: eco
eco: gds
	signoff run signoff/emu_engine.toml -j $(NUM_CORES) --only parasitics -D work=$(WORK_HOME) --out $(ECO_PARASITICS)
	mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco/repair.tcl RUN_LOG_NAME_STEM=6_eco ECO_ODB=$(RESULTS)/6_final.odb \
	  ECO_SLOW_SPEF=$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  ECO_FAST_SPEF=$(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	$(ORFS_ECO) do-6_report do-gds

# Electrical round on the ECO database, as the variant electrical: sign-off's
# parasitics of the ECO database, slew and capacitance misses mended by
# sizing or buffering their drivers, the changed nets routed again, then the
# flow's report and GDS. The ECO judges the nets that it reroutes on an
# estimate; on run signoff-12 one of them came out 3.4 fF over its limit.
ELECTRICAL_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/emu_engine/electrical
ELECTRICAL_PARASITICS = build/signoff/electrical_parasitics
ORFS_ELECTRICAL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=electrical NUM_CORES=$(NUM_CORES)
.PHONY: electrical
electrical: eco
	signoff run signoff/emu_engine.toml -j $(NUM_CORES) --only parasitics -D work=$(WORK_HOME) -D variant=eco \
	  --out $(ELECTRICAL_PARASITICS)
	mkdir -p $(ELECTRICAL_RESULTS)
	$(ORFS_ELECTRICAL) run RUN_SCRIPT=flow/eco/electrical.tcl RUN_LOG_NAME_STEM=6_electrical ECO_ODB=$(ECO_RESULTS)/6_final.odb \
	  ECO_SLOW_SPEF=$(ELECTRICAL_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  ECO_FAST_SPEF=$(ELECTRICAL_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	cp $(ELECTRICAL_RESULTS)/6_1_fill.sdc $(ELECTRICAL_RESULTS)/6_final.sdc
	cp $(RESULTS)/scan_chains.txt $(ELECTRICAL_RESULTS)/scan_chains.txt
	$(ORFS_ELECTRICAL) do-6_report do-gds

# Whole sign-off from a clean checkout: the flow to GDS with the ECO, the
# sign-off command, and the project's own checks beside it. Skew waits for
# sign-off's parasitics. Every step runs even after a failure, and the target
# fails if any did.
SIGNOFF_OUT = build/signoff/full
# chains runs as the first step of scan-sim. Skew and shift IR wait for
# sign-off's parasitics: the flow's own 6_final.spef is written with '/' as
# its divider, which the tree builder's net names also hold, so it cannot be
# read back into the flat database (runs/signoff_9dfb832.rst).
PROJECT_CHECKS = layout-check holdbuf scan-sim wells
.PHONY: signoff
FINAL_VARIANT = electrical
signoff: electrical
	mkdir -p build/signoff
	status=0; pids=""; \
	signoff run signoff/emu_engine.toml -j $(NUM_CORES) -D work=$(WORK_HOME) -D variant=$(FINAL_VARIANT) --record --out $(SIGNOFF_OUT) \
	  > build/signoff/full.log 2>&1 & signoff_pid=$$!; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FINAL_VARIANT) STAGE=6_final \
	    > build/signoff/$$check.log 2>&1 & pids="$$pids $$check:$$!"; \
	done; \
	wait $$signoff_pid || status=1; \
	tail -n 60 build/signoff/full.log; \
	$(MAKE) --no-print-directory shift-ir WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FINAL_VARIANT) STAGE=6_final \
	  SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef > build/signoff/shift-ir.log 2>&1 & shift_ir_pid=$$!; \
	$(MAKE) --no-print-directory skew WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FINAL_VARIANT) STAGE=6_final \
	  SIGNOFF_PARASITICS=$(SIGNOFF_OUT)/parasitics > build/signoff/skew.log 2>&1 || status=1; \
	tail -n 30 build/signoff/skew.log; \
	wait $$shift_ir_pid || { status=1; echo "shift-ir: FAIL"; }; \
	tail -n 15 build/signoff/shift-ir.log; \
	for entry in $$pids; do \
	  check=$${entry%%:*}; \
	  wait $${entry##*:} || { status=1; echo "$$check: FAIL"; }; \
	  tail -n 15 build/signoff/$$check.log; \
	done; \
	exit $$status

# CI entry, as the README gives it: every step runs and the count closes the log
.PHONY: ci ci-early ci-floorplan ci-fourstate test
ci test:
	bash scripts/ci.sh

# Constraints and taps of every mode on the placed database
ci-early:
	signoff run signoff/emu_engine.toml --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early

# Floorplan and scan targets of the legal placement; global placement still
# lets cells overlap the keep-out's blockage
ci-floorplan:
	$(ORFS) $(RESULTS)/3_place.odb
	openroad -python flow/check_floorplan.py $(RESULTS)/3_place.odb --chains $(RESULTS)/scan_chains.txt --pending signoff/pending

# The top-level testbench on engines built with 10 and 9 lanes
.PHONY: lanes
lanes:
	bash tests/lanes/run.sh

# No control output unknown after reset, and the bad copy must fail
ci-fourstate:
	bash tests/fourstate/run.sh
	bash tests/fourstate/run.sh bad

# The project's own layout checks
-include flow/checks.mk

# Layout picture and hand-off views
include flow/views.mk
