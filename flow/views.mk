# Layout picture of one stage, and the hand-off views of a variant's final database

# Picture of a stage's database for the run records, cells coloured by unit
IMAGE_TITLE ?= $(FLOW_VARIANT) $(STAGE), $(RESULTS)/$(STAGE).odb
.PHONY: image views
image:
	mkdir -p $(WORK_HOME)
	ODB=$(RESULTS)/$(STAGE).odb DUMP=$(WORK_HOME)/$(FLOW_VARIANT)_$(STAGE).txt \
	  openroad -no_init -no_splash -exit flow/layout_image.tcl > $(WORK_HOME)/$(FLOW_VARIANT)_$(STAGE)_image.log 2>&1
	$(PYTHON) flow/unit_cells.py --layout $(WORK_HOME)/$(FLOW_VARIANT)_$(STAGE).txt \
	  --image $(WORK_HOME)/$(FLOW_VARIANT)_$(STAGE).png --title "$(IMAGE_TITLE)"

# Views in build/views/VARIANT, from the final database and the sign-off run
# on it (make -j4 views NUM_CORES=1 FLOW_VARIANT=electrical, the variant that
# make signoff signs off; release 1.0 used FLOW_VARIANT=eco). Every OpenROAD session
# loads one corner, because with several loaded the fast view takes the slow
# corner's clock-to-output.
VIEWS = build/views/$(FLOW_VARIANT)
VIEW_STAGE ?= 6_final
VIEW_DB = $(RESULTS)/$(VIEW_STAGE).odb
SIGNOFF_OUT ?= build/signoff/full
VIEW_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
TIMING_CORNERS = slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES = func shift capture
signoff_spef = $(SIGNOFF_OUT)/parasitics/$(1).spef
VIEW_CONSTRAINTS = func.sdc shift.sdc capture.sdc func_clocks.tcl func_ports.tcl test_clocks.tcl test_ports.tcl environment.tcl
VIEW_FILES = $(VIEWS)/database.txt $(VIEWS)/emu_engine.gds $(VIEWS)/emu_engine.v $(VIEWS)/scan_chains.txt \
       $(VIEWS)/emu_engine.lef $(VIEWS)/pins.txt $(VIEWS)/layout.png $(VIEWS)/ir/unmixing.txt $(VIEWS)/ir/shift.txt \
       $(foreach mode,$(VIEW_MODES),$(foreach corner,$(TIMING_CORNERS),$(VIEWS)/timing/$(mode)_$(corner).rpt)) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/emu_engine_$(corner).lib $(VIEWS)/emu_engine_$(corner).spef) \
       $(foreach file,$(VIEW_CONSTRAINTS),$(VIEWS)/constraints/$(file))
views: $(VIEW_FILES)
	$(PYTHON) flow/views/check.py $(VIEWS) --signoff $(SIGNOFF_OUT) --modes $(VIEW_MODES) \
	  --timing-corners $(TIMING_CORNERS) --corners $(VIEW_CORNERS)

# Geometry and counts of the database, which every view is checked against
$(VIEWS)/database.txt: $(VIEW_DB) flow/layout_image.tcl
	mkdir -p $(VIEWS)
	ODB=$< DUMP=$@.part openroad -no_init -no_splash -exit flow/layout_image.tcl > $(VIEWS)/database.log 2>&1
	mv $@.part $@

$(VIEWS)/layout.png: $(VIEWS)/database.txt flow/unit_cells.py
	$(PYTHON) flow/unit_cells.py --layout $< --image $@ --title "$(FLOW_VARIANT) $(VIEW_STAGE), $(VIEW_DB)"

$(VIEWS)/pins.txt: $(VIEWS)/database.txt flow/views/pins.py
	$(PYTHON) flow/views/pins.py $< --table $@ --image $(VIEWS)/pins.png

$(VIEWS)/emu_engine.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/emu_engine.v: $(RESULTS)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

# Traced in the database and followed again through the netlist
$(VIEWS)/scan_chains.txt: $(VIEW_DB) $(VIEWS)/emu_engine.v flow/checks/chains.py
	openroad -python flow/checks/chains.py $(VIEW_DB) $(VIEWS)/emu_engine.v --out $@.part > $(VIEWS)/scan_chains.log 2>&1 \
	  || { tail -20 $(VIEWS)/scan_chains.log; exit 1; }
	mv $@.part $@

$(VIEWS)/constraints/%: flow/constraints/%
	mkdir -p $(VIEWS)/constraints
	cp $< $@

$(VIEWS)/emu_engine.lef: $(VIEW_DB) flow/abstract_lef.tcl
	mkdir -p $(VIEWS)
	$(ORFS) run NUM_CORES=1 RUN_SCRIPT=flow/abstract_lef.tcl RUN_LOG_NAME_STEM=views_lef ODB=$< LEF=$@ > /dev/null

# Sign-off's extraction of the same database, so that models, reports and
# SPEF rest on the parasitics that were signed off
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/emu_engine_$(corner).spef): $(VIEWS)/emu_engine_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef
	mkdir -p $(VIEWS)
	cp $< $@

# A loaded net that the SPEF leaves out means parasitics of another database,
# and the session stops
$(VIEWS)/emu_engine_%.lib: $(VIEWS)/emu_engine_%.spef flow/timing_model.tcl flow/constraints/func.sdc
	rm -f $@.part
	$(ORFS) run NUM_CORES=1 RUN_SCRIPT=flow/timing_model.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$(firstword $(subst _, ,$*)) VIEW_CORNER=$* ODB=$(VIEW_DB) SPEF=$< LIBERTY=$@.part > /dev/null
	if grep -E "WARNING STA-16[0-9]{2}\]" $(LOGS)/views_$*.log; then \
	  echo "views: the $* SPEF names objects that the database lacks"; exit 1; \
	fi
	test -s $@.part || { echo "views: no $* timing model, see $(LOGS)/views_$*.log"; exit 1; }
	mv $@.part $@

# One mode at one corner a session
define timing_view
$(VIEWS)/timing/$(1)_$(2).rpt: $(VIEW_DB) $(call signoff_spef,$(2)) flow/views/timing.tcl flow/constraints/$(1).sdc
	mkdir -p $$(@D)
	$(ORFS) run NUM_CORES=1 RUN_SCRIPT=flow/views/timing.tcl RUN_LOG_NAME_STEM=views_timing_$(1)_$(2) \
	  ODB=$(VIEW_DB) MODE=$(1) VIEW_CORNER=$(2) CORNERS=$(firstword $(subst _, ,$(2))) SPEF=$(call signoff_spef,$(2)) \
	  REPORT=$$(abspath $$@) > /dev/null
	test -s $$@ || { echo "views: no timing report $$@, see $(LOGS)/views_timing_$(1)_$(2).log"; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# The unmixing figures are sign-off's own. Scan shift is run by the project's
# script on sign-off's typical parasitics, with four threads. That script
# fails on a drop over its limit as well as on a session that stops, so its
# status is ignored here and the report reader fails on any missing part.
$(VIEWS)/ir/unmixing.txt: $(VIEWS)/database.txt $(SIGNOFF_OUT)/report.json flow/views/ir.py
	mkdir -p $(@D)
	$(PYTHON) flow/views/ir.py unmixing $< --signoff $(SIGNOFF_OUT) --out $@

$(VIEWS)/ir/shift.txt: $(VIEWS)/database.txt $(call signoff_spef,typ_1p20V_25C) flow/views/ir.py flow/checks/shift_ir.py \
    flow/checks/shift_ir.tcl
	rm -rf $(VIEWS)/ir/shift_run
	mkdir -p $(VIEWS)/ir/shift_run
	-$(PYTHON) flow/checks/shift_ir.py $(VIEW_DB) --spef $(call signoff_spef,typ_1p20V_25C) \
	  --work $(VIEWS)/ir/shift_run > $(VIEWS)/ir/shift_run/verdict.txt 2>&1
	$(PYTHON) flow/views/ir.py shift $< --run $(VIEWS)/ir/shift_run --out $@
