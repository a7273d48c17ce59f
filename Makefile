SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Each stage repeats exactly at a fixed thread count: 12 for every stage but the detailed router's, which
# runs 14 with nothing large beside it (run H4 and its routing H6).
NUM_CORES ?= 12
ROUTE_CORES ?= 14

# The router's last round, in detailed routing and in every later stage that routes changed nets. It counts
# from round 0, so 35 allows 36 rounds, and it stops earlier once no violation is left. A lower bound leaves
# violations in the database, which sign-off's routing check fails on, and it enters the key of every stage
# from detailed routing on. Run J14 routed to round 5 to end inside a session on a slower machine.
ROUTE_ROUNDS ?= 35

# Resumed runs of the router on routed wires, for a machine on which one run cannot end inside a session.
# ROUTE_AGAIN lists the rounds at which resumed runs end, in rising order above ROUTE_ROUNDS (default none).
# Each is a stage, route_to<N>, that reads the one before it and resumes the router's schedule at the next
# round, and the repair stage reads the last. A resumed run first spends one round in incremental mode to find
# the violations on the wires it reads. The list enters the key of every stage after the first run.
ROUTE_AGAIN ?=
AGAIN_ENDS := $(strip $(ROUTE_AGAIN))
# Nets whose wires the first resumed run destroys before it starts, so that it routes them anew, for a net on
# which an earlier run from the same database stopped without an access point (DRT-1231): a run repeats
# exactly, so it would stop there again. It enters the keys of the resumed runs and every later stage.
ROUTE_CLEAR ?=
ROUTED := $(if $(AGAIN_ENDS),route_to$(lastword $(AGAIN_ENDS)),route)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
BUILD := build/flow

export NUM_CORES FLOW_HOME ROUTE_ROUNDS ROUTED
export TMPDIR := /tmp
export BUILD_DIR := $(BUILD)
export FLOW_DIR := flow
export FLOW_SDC := constraints/dsb_func.sdc

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/dsb_pkg.sv $(filter-out rtl/dsb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit
RUN = /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/logs/$(1).time

.PHONY: synth floorplan place dplace reports check-floorplan check-floorplan-fault model ci clean FORCE
.PHONY: cts groute route route-again route-repair final gds layout signoff groute-probe eco-rtl eco-synth macro-lib

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
dplace: $(BUILD)/dplace.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
route-again: $(BUILD)/$(ROUTED).odb
route-repair: $(BUILD)/route_repair.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# A stage reruns when the content of its inputs, or of any earlier stage's inputs, changes. The checkout is laid
# anew between sessions while build/ is kept, so file dates say nothing.
key = $(shell cat $(sort $(1)) | sha256sum | cut -c1-32)
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := $(SYNTH_INPUTS) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(FLOW_SDC)
PDN_INPUTS := $(FLOORPLAN_INPUTS) flow/grid.tcl flow/pdn.tcl
PLACE_INPUTS := $(PDN_INPUTS) flow/routing.tcl flow/place.tcl
REPAIR_INPUTS := $(PLACE_INPUTS) flow/repair.tcl
DPLACE_INPUTS := $(REPAIR_INPUTS) flow/detail_place.tcl
KEY_synth := $(call key,$(SYNTH_INPUTS))
KEY_floorplan := $(call key,$(FLOORPLAN_INPUTS))
KEY_pdn := $(call key,$(PDN_INPUTS))
KEY_place := $(call key,$(PLACE_INPUTS))
KEY_repair := $(call key,$(REPAIR_INPUTS))
KEY_dplace := $(call key,$(DPLACE_INPUTS))
CTS_INPUTS := $(DPLACE_INPUTS) flow/timing.tcl flow/scan_reorder.tcl flow/cts.tcl
GROUTE_INPUTS := $(CTS_INPUTS) flow/routing.tcl flow/groute.tcl scripts/groute_overflow.awk
ROUTE_INPUTS := $(GROUTE_INPUTS) flow/route_retry.tcl flow/droute.tcl
ROUTE_REPAIR_INPUTS := $(ROUTE_INPUTS) $(if $(AGAIN_ENDS),flow/route_resume.tcl flow/route_again.tcl) flow/route_repair.tcl
FINAL_INPUTS := $(ROUTE_REPAIR_INPUTS) flow/finish.tcl
GDS_INPUTS := $(FINAL_INPUTS) flow/gds.py
KEY_cts := $(call key,$(CTS_INPUTS))
KEY_groute := $(call key,$(GROUTE_INPUTS))
again_key = $(if $(1),resumed to rounds $(1)$(if $(strip $(ROUTE_CLEAR)), with the wires of $(strip $(ROUTE_CLEAR)) destroyed first))
AGAIN := $(call again_key,$(AGAIN_ENDS))
route_key = $(shell (cat $(sort $(1)); echo "router rounds $(ROUTE_ROUNDS)"$(if $(2),; echo "$(2)")) | sha256sum | cut -c1-32)
KEY_route := $(call route_key,$(ROUTE_INPUTS))
KEY_route_repair := $(call route_key,$(ROUTE_REPAIR_INPUTS),$(AGAIN))
KEY_final := $(call route_key,$(FINAL_INPUTS),$(AGAIN))
KEY_gds := $(call route_key,$(GDS_INPUTS),$(AGAIN))

# A stage fails on a constraint that matches nothing and on an unconstrained endpoint or input.
unmatched = ! grep -E 'STA-03(49|51|61|63|66)|Warning: There (is|are) [0-9]+ ' $(BUILD)/logs/$(1).log

$(BUILD)/%.key: FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo '$(KEY_$*)' | cmp -s - $@ || echo '$(KEY_$*)' > $@

# run-time copies of the kit's Liberty, unpacked for ABC and OpenSTA, one set in each build folder
unpack_liberty = for vt in RVT LVT SLVT; do \
	  for group in AO INVBUF OA SIMPLE SEQ; do \
	    for corner in $(2); do \
	      source=$$(ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_$${corner\#*:}_nldm_2*.lib* | grep -v 250407); \
	      case $$source in \
	        *.gz) zcat $$source > $(1)/lib/$${corner%:*}/$$(basename $$source .gz) ;; \
	        *) cp $$source $(1)/lib/$${corner%:*}/ ;; \
	      esac; \
	    done; \
	  done; \
	done

%/lib/done:
	mkdir -p $*/lib/slow $*/lib/fast
	$(call unpack_liberty,$*,slow:SS fast:FF)
	touch $@

# the typical set, read only for the block's timing model at TT
%/lib/typical/done:
	mkdir -p $*/lib/typical
	$(call unpack_liberty,$*,typical:TT)
	touch $@

$(BUILD)/synth.v: $(BUILD)/synth.key $(BUILD)/lib/done
	$(call RUN,synth) yosys -c flow/synth.tcl -l $(BUILD)/logs/synth.log > /dev/null

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key $(BUILD)/synth.v
	$(call RUN,floorplan) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log
	$(call unmatched,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/pdn.key $(BUILD)/floorplan.odb
	$(call RUN,pdn) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

$(BUILD)/place.odb: $(BUILD)/place.key $(BUILD)/pdn.odb
	$(call RUN,place) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log
	$(call unmatched,place)

$(BUILD)/repair.odb: $(BUILD)/repair.key $(BUILD)/place.odb
	$(call RUN,repair) $(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD)/logs/repair.log

$(BUILD)/dplace.odb: $(BUILD)/dplace.key $(BUILD)/repair.odb
	$(call RUN,dplace) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/dplace.log

$(BUILD)/cts.odb: $(BUILD)/cts.key $(BUILD)/dplace.odb
	$(call RUN,cts) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log
	$(call unmatched,cts)

# the router's last congestion table, with any overflow left, in the reports, and a line for congestion that
# the incremental route after the last repair left (GRT-0115 after that table)
$(BUILD)/groute.odb: $(BUILD)/groute.key $(BUILD)/cts.odb
	$(call RUN,groute) $(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/groute.log
	awk -f scripts/groute_overflow.awk $(BUILD)/logs/groute.log > $(BUILD)/reports/groute_overflow.txt
	cat $(BUILD)/reports/groute_overflow.txt

# Detailed routing starts only from a global route without overflow. The routed database is kept with any
# violations left, and their count is printed.
$(BUILD)/route.odb: $(BUILD)/route.key $(BUILD)/groute.odb
	awk '/^Total/ {print; if ($$NF != 0) exit 1} /GRT-0115/ {print; exit 1}' $(BUILD)/reports/groute_overflow.txt
	$(call RUN,route) env NUM_CORES=$(ROUTE_CORES) $(OPENROAD) flow/droute.tcl 2>&1 | tee $(BUILD)/logs/route.log
	cat $(BUILD)/reports/route_drc.txt

# one stage for each end round in ROUTE_AGAIN, each reading the stage before it
ROUTE_AGAIN_INPUTS := $(ROUTE_INPUTS) flow/route_resume.tcl flow/route_again.tcl
again_from = $(if $(filter 1,$(1)),route,route_to$(word $(shell expr $(1) - 1),$(AGAIN_ENDS)))
again_first = $(shell expr $(if $(filter 1,$(1)),$(ROUTE_ROUNDS),$(word $(shell expr $(1) - 1),$(AGAIN_ENDS))) + 1)
define again_stage
KEY_route_to$(word $(1),$(AGAIN_ENDS)) := $$(call route_key,$$(ROUTE_AGAIN_INPUTS),$$(call again_key,$$(wordlist 1,$(1),$$(AGAIN_ENDS))))

$$(BUILD)/route_to$(word $(1),$(AGAIN_ENDS)).odb: $$(BUILD)/route_to$(word $(1),$(AGAIN_ENDS)).key $$(BUILD)/$(call again_from,$(1)).odb
	test $(call again_first,$(1)) -le $(word $(1),$(AGAIN_ENDS))
	$$(call RUN,route_to$(word $(1),$(AGAIN_ENDS))) env NUM_CORES=$$(ROUTE_CORES) RESUME_FROM=$(call again_from,$(1)) \
	  RESUME_TO=route_to$(word $(1),$(AGAIN_ENDS)) RESUME_FIRST=$(call again_first,$(1)) RESUME_LAST=$(word $(1),$(AGAIN_ENDS)) \
	  ROUTE_CLEAR="$(if $(filter 1,$(1)),$$(ROUTE_CLEAR))" $$(OPENROAD) flow/route_again.tcl 2>&1 | tee $$(BUILD)/logs/route_to$(word $(1),$(AGAIN_ENDS)).log
	cat $$(BUILD)/reports/route_to$(word $(1),$(AGAIN_ENDS))_drc.txt
endef
$(foreach index,$(shell seq 1 $(words $(AGAIN_ENDS))),$(eval $(call again_stage,$(index))))

# setup repair by Vt swaps on the extracted routed database, which changes no wire
$(BUILD)/route_repair.odb: $(BUILD)/route_repair.key $(BUILD)/$(ROUTED).odb
	$(call RUN,route_repair) $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/logs/route_repair.log
	cat $(BUILD)/reports/route_repair_drc.txt

# The timing ECO on the routed database: hold buffers and sizing on the extracted parasitics, the new and
# resized cells legalized with every other cell held, and the nets at them routed again. Not yet a stage of
# the chain to the final database, which still reads the repair stage's.
ROUTE_ECO_INPUTS := $(ROUTE_REPAIR_INPUTS) flow/route_resume.tcl flow/route_eco.tcl
KEY_route_eco := $(call route_key,$(ROUTE_ECO_INPUTS))
.PHONY: route-eco
route-eco: $(BUILD)/route_eco.odb

$(BUILD)/route_eco.odb: $(BUILD)/route_eco.key $(BUILD)/route_repair.odb
	$(call RUN,route_eco) env NUM_CORES=$(ROUTE_CORES) $(OPENROAD) flow/route_eco.tcl 2>&1 | tee $(BUILD)/logs/route_eco.log
	$(call unmatched,route_eco)
	cat $(BUILD)/reports/route_eco_changes.txt $(BUILD)/reports/route_eco_drc.txt

$(BUILD)/final.odb: $(BUILD)/final.key $(BUILD)/route_repair.odb
	$(call RUN,final) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/final.log
	$(call unmatched,final)

$(BUILD)/final.gds: $(BUILD)/gds.key $(BUILD)/final.odb
	$(call RUN,gds) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(BUILD)/logs/gds.log

# picture of the routed block
layout: $(BUILD)/final.odb
	IMAGE_DB=$(BUILD)/final.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/image.tcl > $(BUILD)/logs/layout_image.log 2>&1
	convert $(BUILD)/layout_full.png -resize 600x -colors 64 PNG8:$(BUILD)/layout.png

# The macro's view for sign-off, without power of its own (no internal power, no leakage), so that the power
# analysis counts each macro at the specification's 1.2 mW alone. Made from the kit's Liberty at build time and not
# committed; made again on every call, since it takes well under a second.
MACRO_LIB := build/kit/fakeregfile_64x64.lib

macro-lib: $(MACRO_LIB)

$(MACRO_LIB): scripts/macro_lib_without_power.py FORCE
	mkdir -p $(dir $@)
	python3 scripts/macro_lib_without_power.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $@

# every stage to GDS, the sign-off command and the project's own checks; hours, outside CI
signoff:
	scripts/signoff.sh

# Late change: the patches in eco/ are applied to copies of the frozen RTL and bench under build/eco, which
# build/eco/design.json names, and the patched RTL is synthesized there. The frozen files stay as they are.
ECO := build/eco
ECO_RTL_FILES := $(addprefix $(ECO)/,$(RTL_FILES))
ECO_RTL_INPUTS := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) eco/rtl.patch eco/tb.patch scripts/eco_design.py
ECO_SYNTH_INPUTS := $(RTL_FILES) eco/rtl.patch flow/synth.tcl
KEY_eco_rtl := $(call key,$(ECO_RTL_INPUTS))
KEY_eco_synth := $(call key,$(ECO_SYNTH_INPUTS))

eco-rtl: $(ECO)/design.json
eco-synth: $(ECO)/synth.v

$(ECO)/%.key: FORCE
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo '$(KEY_eco_$*)' | cmp -s - $@ || echo '$(KEY_eco_$*)' > $@

# a patch that no longer matches the frozen files exactly stops here
$(ECO)/design.json: $(ECO)/rtl.key
	rm -rf $(ECO)/rtl $(ECO)/tb
	cp -r rtl tb $(ECO)/
	patch -p1 -s -d $(ECO) --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch
	patch -p1 -s -d $(ECO) --fuzz=0 --no-backup-if-mismatch < eco/tb.patch
	python3 scripts/eco_design.py design.json $(ECO) > $@

$(ECO)/synth.v: $(ECO)/synth.key $(ECO)/lib/done | $(ECO)/design.json
	BUILD_DIR=$(ECO) RTL_FILES="$(ECO_RTL_FILES)" /usr/bin/time -f '%e s, %M kB' -o $(ECO)/logs/synth.time \
	  yosys -c flow/synth.tcl -l $(ECO)/logs/synth.log > /dev/null

# The change on the frozen database (ECO_DB, by default the frozen flow's last stage): the patch from the new
# netlist, placement of the new cells with every frozen cell kept, repair of the new paths and incremental
# global routing, then detailed routing, fill and the GDS. A stage reruns when the content of its inputs, of
# the frozen flow's inputs or the database's path changes.
ECO_DB ?= $(BUILD)/final.odb
ECO_GROUTE_INPUTS := $(FINAL_INPUTS) $(ECO_SYNTH_INPUTS) flow/eco.tcl scripts/eco_patch.py scripts/eco_netlist.py
ECO_FINAL_INPUTS := $(ECO_GROUTE_INPUTS) flow/route_resume.tcl flow/eco_finish.tcl
ECO_GDS_INPUTS := $(ECO_FINAL_INPUTS) flow/gds.py
eco_key = $(shell (cat $(sort $(1)); echo $(ECO_DB); echo "router rounds $(ROUTE_ROUNDS)") | sha256sum | cut -c1-32)
KEY_eco_groute := $(call eco_key,$(ECO_GROUTE_INPUTS))
KEY_eco_final := $(call eco_key,$(ECO_FINAL_INPUTS))
KEY_eco_gds := $(call eco_key,$(ECO_GDS_INPUTS))
ECO_RUN = BUILD_DIR=$(ECO) ECO_DB=$(ECO_DB) /usr/bin/time -f '%e s, %M kB' -o $(ECO)/logs/$(1).time
eco_unmatched = ! grep -E 'STA-03(49|51|61|63|66)|Warning: There (is|are) [0-9]+ ' $(ECO)/logs/$(1).log

.PHONY: eco eco-groute eco-final
eco-groute: $(ECO)/groute.odb
eco-final: $(ECO)/final.odb
eco: $(ECO)/final.gds

$(ECO)/groute.odb: $(ECO)/groute.key $(ECO)/synth.v $(ECO_DB)
	$(call ECO_RUN,groute) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO)/logs/groute.log
	$(call eco_unmatched,groute)
	cat $(ECO)/reports/eco_changes.txt

$(ECO)/final.odb: $(ECO)/final.key $(ECO)/groute.odb
	$(call ECO_RUN,final) $(OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(ECO)/logs/final.log
	$(call eco_unmatched,final)
	cat $(ECO)/reports/eco_route_drc.txt

$(ECO)/final.gds: $(ECO)/gds.key $(ECO)/final.odb
	$(call ECO_RUN,gds) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(ECO)/logs/gds.log

# Hand-off views of a routed block for a top that places it as a macro: the GDS, a LEF abstract, the netlists,
# SPEF, the constraints of each mode and a Liberty model at SS, TT and FF. make views takes the frozen flow's
# database and make eco-views the late change's, each remade first if its stage is out of date. A database
# named by another path, an absolute one for example, is taken as it is. A view reruns when the content of
# its scripts or constraints, or the database's path, changes, and when the database is newer.
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(BUILD)/final.gds
ECO_VIEWS_DB ?= $(ECO)/final.odb
ECO_VIEWS_GDS ?= $(ECO)/final.gds

.PHONY: views eco-views view-files
views:
	$(MAKE) view-files VIEW_NAME=dsb VIEW_DB=$(VIEWS_DB) VIEW_GDS=$(VIEWS_GDS)

eco-views:
	$(MAKE) view-files VIEW_NAME=dsb_eco VIEW_DB=$(ECO_VIEWS_DB) VIEW_GDS=$(ECO_VIEWS_GDS)

VIEW_NAME ?= dsb
VIEW_DB ?= $(VIEWS_DB)
VIEW_GDS ?= $(VIEWS_GDS)
VIEW_OUT := build/views/$(VIEW_NAME)
VIEW_LOG := build/views/logs/$(VIEW_NAME)
view_key = $(shell (cat $(sort $(1)); echo $(VIEW_DB)) | sha256sum | cut -c1-32)
KEY_view_gds := $(shell echo $(VIEW_GDS) | sha256sum | cut -c1-32)
KEY_view_abstract := $(call view_key,flow/views.tcl)
KEY_view_model := $(call view_key,flow/timing_model.tcl $(FLOW_SDC))
KEY_view_sdc := $(call view_key,flow/views_sdc.tcl flow/setup.tcl $(wildcard constraints/*.sdc))
VIEW_RUN = BUILD_DIR=$(BUILD) VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEW_OUT) /usr/bin/time -f '%e s, %M kB' -o $(VIEW_LOG)/$(1).time
view_unmatched = ! grep -E 'STA-03(49|51|61|63|66)|Warning: There (is|are) [0-9]+ ' $(VIEW_LOG)/$(1).log
nonempty = for file in $(1); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done

$(VIEW_LOG)/%.key: FORCE
	@mkdir -p $(VIEW_OUT) $(VIEW_LOG)
	@echo '$(KEY_view_$*)' | cmp -s - $@ || echo '$(KEY_view_$*)' > $@

$(VIEW_OUT)/dsb.gds: $(VIEW_LOG)/gds.key $(VIEW_GDS)
	cp $(VIEW_GDS) $@
	$(call nonempty,$@)

VIEW_ABSTRACT := $(addprefix $(VIEW_OUT)/dsb,.lef .v _power.v _slow.spef _fast.spef)
$(VIEW_ABSTRACT) &: $(VIEW_LOG)/abstract.key $(VIEW_DB)
	$(call VIEW_RUN,abstract) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_LOG)/abstract.log
	$(call nonempty,$(VIEW_ABSTRACT))

# one session a corner, with only that corner's Liberty
$(VIEW_OUT)/dsb_%.lib: $(VIEW_LOG)/model.key $(VIEW_DB) $(VIEW_OUT)/dsb_slow.spef $(VIEW_OUT)/dsb_fast.spef \
  $(BUILD)/lib/done $(BUILD)/lib/typical/done
	VIEW_CORNER=$* $(call VIEW_RUN,model_$*) $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(VIEW_LOG)/model_$*.log
	$(call view_unmatched,model_$*)
	$(call nonempty,$@)

$(VIEW_OUT)/dsb_%.sdc: constraints/dsb_%.sdc $(VIEW_LOG)/sdc.key $(VIEW_DB) $(VIEW_OUT)/dsb_slow.spef \
  $(VIEW_OUT)/dsb_fast.spef $(BUILD)/lib/done
	VIEW_MODE=$* $(call VIEW_RUN,sdc_$*) $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEW_LOG)/sdc_$*.log
	$(call view_unmatched,sdc_$*)
	$(call nonempty,$@)

VIEW_FILES := $(addprefix $(VIEW_OUT)/dsb,.gds .lef .v _power.v _slow.spef _fast.spef _func.sdc _shift.sdc \
  _ss.lib _tt.lib _ff.lib)
view-files: $(VIEW_FILES)
	$(call nonempty,$^)
	for log in $(VIEW_LOG)/*.time; do echo "$$(basename $$log .time) $$(cat $$log)"; done

# placement picture, timing by path group and the floorplan check
reports: $(BUILD)/dplace.odb check-floorplan
	IMAGE_DB=$(BUILD)/dplace.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/place_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	convert $(BUILD)/place_full.png -resize 600x -colors 64 PNG8:$(BUILD)/place.png
	REPORT_STAGE=place $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/logs/report_place.log
	REPORT_STAGE=dplace $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/logs/report_dplace.log
	for stage in synth floorplan pdn place repair dplace; do echo "$$stage $$(cat $(BUILD)/logs/$$stage.time)"; done

# where global routing of the tree stage's database overflows, drawn over the placement with registers coloured
# by unit
groute-probe: $(BUILD)/cts.odb
	$(OPENROAD) scripts/groute_probe.tcl 2>&1 | tee $(BUILD)/logs/groute_probe.log
	IMAGE_DB=$(BUILD)/dplace.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/units_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/unit_image.tcl > $(BUILD)/logs/unit_image.log 2>&1
	python3 scripts/congestion_image.py $(BUILD)/reports/groute_probe.rpt $$(cat $(BUILD)/reports/groute_probe_die.txt) \
	  $(BUILD)/overflow.png
	convert $(BUILD)/units_full.png -resize 600x -modulate 60 $(BUILD)/units_dim.png
	convert $(BUILD)/overflow.png -transparent "#181818" -resize "$$(identify -format '%wx%h!' $(BUILD)/units_dim.png)" \
	  $(BUILD)/overflow_scaled.png
	composite $(BUILD)/overflow_scaled.png $(BUILD)/units_dim.png PNG8:$(BUILD)/congestion.png

check-floorplan: $(BUILD)/place.odb
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with one macro turned round and one host pin moved to the south edge.
check-floorplan-fault: $(BUILD)/place.odb
	FAULT_DB=$(BUILD)/place.odb FAULT_OUT=$(BUILD)/fault.odb $(OPENROAD) scripts/plant_floorplan_fault.tcl
	if CHECK_DB=$(BUILD)/fault.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/fault.log 2>&1; then \
	  echo "check_floorplan passed a faulty database"; exit 1; \
	fi
	grep -q "FAIL.*orientation" $(BUILD)/logs/fault.log
	grep -q "FAIL.*pin side" $(BUILD)/logs/fault.log
	echo "check_floorplan caught the planted faults"

model:
	$(MAKE) -C model

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:

include scripts/checks.mk
