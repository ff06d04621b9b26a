# Aubergine-WCMP engine build

THREADS ?= 4
REVISION ?= base
CHECK_REVISIONS ?= base final
MODE ?= func
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))..)
STAMP := python3 scripts/stamp.py
PYTHON_EXE ?= python3

partitions := slice rebalancer
levels := $(partitions) engine
top_slice := wcmp_slice
top_rebalancer := wcmp_rebalancer
top_engine := wcmp_engine
blackboxes_engine := wcmp_slice,wcmp_rebalancer

power_grid_slice := flow/pdn_partition.tcl
power_grid_rebalancer := flow/pdn_partition.tcl
power_grid_engine := flow/pdn_engine.tcl
settings_engine := flow/balance.tcl flow/reference.tcl flow/engine_ports.txt
flow_settings = flow/common.tcl flow/scan_replace.tcl flow/scan_stitch.tcl flow/spares.tcl flow/decap.tcl flow/$1.tcl flow/floorplan_$1.tcl $(power_grid_$1) $(settings_$1)
view_corners := SS TT FF

include tools/tools.mk
include tools/checks.mk

.PHONY: synth place model bench early test clean final-rtl scan-check flow-ci signoff checks model-test mutants-ci
.PHONY: flat-timing flat-timing-reports flat-timing-fails
.PHONY: model-check model-check-fails hold-cells hold-cells-fails
.PHONY: handoff check-views check-views-fails check-spares check-spares-fails check-spares-in-use-fails check-floorplan-fails
.PHONY: $(foreach stage,synth floorplan place cts route eco finish views handoff,$(levels:%=$(stage)-%))

# synthesis, base and final revisions
synth: $(levels:%=synth-%)

$(partitions:%=synth-%): synth-%: final-rtl
	@test -f rtl/$(top_$*).sv || { echo "synth-$*: rtl/$(top_$*).sv is not written yet"; exit 1; }
	@$(call synthesize,$*,base,rtl,build/$*/base)
ifneq ($(wildcard eco/final.patch),)
	@$(call synthesize,$*,final,build/final/rtl,build/$*/final)
else
	@echo "synth-$*: no eco/final.patch yet, final revision skipped"
endif

# final revision sources: a copy of the RTL with the change order applied
final-rtl:
ifneq ($(wildcard eco/final.patch),)
	@scratch=build/final/patched.$$$$; rm -rf $$scratch; mkdir -p $$scratch && cp -r rtl $$scratch/rtl && \
	patch --quiet -p1 -d $$scratch < eco/final.patch && \
	if diff -rq $$scratch/rtl build/final/rtl > /dev/null 2>&1; then rm -rf $$scratch; \
	else rm -rf build/final/rtl && mv $$scratch/rtl build/final/rtl && rm -rf $$scratch; fi
	@echo "final-rtl: build/final/rtl is rtl with eco/final.patch"
endif

# The engine's release sources: the revision's RTL and the testbench with the register
# access change, the core reset change and the reset order change applied in turn, rewritten
# only where they change, and the design description that names them
sources_dir = build/sources/$(REVISION)
source_patches := eco/metal.patch eco/core_reset.patch eco/reset_order.patch
sources_origin = $(if $(filter final,$(REVISION)),build/final/rtl,rtl)

.PHONY: engine-sources sources-base

engine-sources: $(if $(filter final,$(REVISION)),final-rtl)
	@scratch=$(sources_dir)/patched.$$$$; rm -rf $$scratch; mkdir -p $$scratch && \
	cp -r $(sources_origin) $$scratch/rtl && cp -r tb $$scratch/tb && \
	for patch in $(source_patches); do \
		patch --quiet -p1 -d $$scratch < $$patch || \
			{ rm -rf $$scratch; echo "engine-sources: $$patch does not apply to $(sources_origin) and tb"; exit 1; }; \
	done; \
	for part in rtl tb; do \
		diff -rq $$scratch/$$part $(sources_dir)/$$part > /dev/null 2>&1 || \
			{ rm -rf $(sources_dir)/$$part && mv $$scratch/$$part $(sources_dir)/$$part; }; \
	done; rm -rf $$scratch
	@python3 scripts/final_design.py --base $(design_engine) --rtl $(sources_dir)/rtl --tb $(sources_dir)/tb \
		--revision $(REVISION) --out $(sources_dir)/design.json
	@echo "engine-sources: $(sources_dir) holds $(sources_origin) and tb with $(source_patches)"

sources-base:
	@$(MAKE) --no-print-directory engine-sources REVISION=base

# the engine of each revision from its release sources
synth-engine:
	@$(MAKE) --no-print-directory engine-sources REVISION=base
	@$(call synthesize,engine,base,build/sources/base/rtl,build/engine/base)
	@$(MAKE) --no-print-directory engine-sources REVISION=final
	@$(call synthesize,engine,final,build/sources/final/rtl,build/engine/final)

# layout stages
# the final revision takes the base revision's macro and pin places
frozen_places = $(if $(filter final,$(REVISION)),build/$1/base/2_floorplan_frozen.tcl)

$(levels:%=floorplan-%): floorplan-%: synth-%
	@$(call layout,$*,floorplan,,2_floorplan.odb,floorplan,$(views_$*) $(call frozen_places,$*),$(views_environment_$*))

# spare cell groups over the rows, in the flavour that most of the level's logic uses
spare_flavor_slice := R
spare_flavor_rebalancer := L
spare_flavor_engine := R
spare_sites = build/$1/$(REVISION)/spare_sites.txt
spare_plan = $(STAMP) build/$1/$(REVISION)/spares.stamp \
	--in scripts/spare_plan.py build/$1/$(REVISION)/2_floorplan.def $(block_lefs_$1) \
	--out $(call spare_sites,$1) --log build/$1/$(REVISION)/spares.log -- \
	python3 scripts/spare_plan.py --def build/$1/$(REVISION)/2_floorplan.def --flavor $(spare_flavor_$1) \
	--lef $(cell_lefs) $(foreach macro,$(macros_$1),$(PLATFORM_DIR)/lef/$(macro).lef) $(block_lefs_$1) \
	--out $(call spare_sites,$1)

$(levels:%=place-%): place-%: floorplan-%
	@$(call spare_plan,$*)
	@$(call layout,$*,place,build/$*/$(REVISION)/2_floorplan.odb,3_place.odb 3_place.def,place,$(views_$*) $(call spare_sites,$*),$(views_environment_$*) SPARE_SITES=$(call spare_sites,$*))

$(levels:%=cts-%): cts-%: place-%
	@$(call layout,$*,cts,build/$*/$(REVISION)/3_place.odb,4_cts.odb 4_cts.def,cts,$(views_$*) $(latencies_$*),$(views_environment_$*))

$(levels:%=route-%): route-%: cts-%
	@$(call layout,$*,route,build/$*/$(REVISION)/4_cts.odb,5_route.odb 5_route.def 5_route.v,route,$(views_$*),$(views_environment_$*))

# hold and setup repair on the routed database in two rounds, each on the extraction
# of the one before, with only the changed nets routed again
$(levels:%=eco-%): eco-%: route-%
	@$(call layout,$*,eco,build/$*/$(REVISION)/5_route.odb,6_eco_first.odb 6_eco_first.spef,eco_first,$(views_$*) build/$*/$(REVISION)/5_route.spef,$(views_environment_$*) ECO_ROUND=first)
	@$(call layout,$*,eco,build/$*/$(REVISION)/6_eco_first.odb,6_eco.odb 6_eco.def 6_eco.v 6_eco.spef,eco,$(views_$*) build/$*/$(REVISION)/6_eco_first.spef,$(views_environment_$*) ECO_ROUND=last)

# GDS and picture of the routed layout
macros_slice := fakeregfile_128x64 fakeregfile_64x64
macros_rebalancer := fakeram_256x64
cell_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
cell_gds = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
block_lefs_engine = $(slice_views).lef $(rebalancer_views).lef
block_gds_engine = $(slice_views).gds $(rebalancer_views).gds

# The SRAM models of the kit have no layout, so their cells stay empty
gds_merge = $(STAMP) build/$1/$(REVISION)/finish.stamp \
	--in scripts/gds_merge.py build/$1/$(REVISION)/6_eco.def $(block_gds_$1) \
	--out build/$1/$(REVISION)/final.def build/$1/$(REVISION)/final.gds --log build/$1/$(REVISION)/finish.log -- \
	sh -c 'cp build/$1/$(REVISION)/6_eco.def build/$1/$(REVISION)/final.def && \
	$(PYTHON_EXE) scripts/gds_merge.py --def build/$1/$(REVISION)/final.def --top $(top_$1) \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty "fake.*" \
	--lef $(cell_lefs) $(foreach macro,$(macros_$1),$(PLATFORM_DIR)/lef/$(macro).lef) $(block_lefs_$1) \
	--gds $(block_gds_$1) $(cell_gds) --out build/$1/$(REVISION)/final.gds'

picture = $(STAMP) build/$1/$(REVISION)/picture.stamp \
	--in flow/picture.tcl flow/common.tcl build/$1/$(REVISION)/final.def \
	--out build/$1/$(REVISION)/$1.png --log build/$1/$(REVISION)/picture.log -- \
	env LEVEL=$1 OUT_DIR=build/$1/$(REVISION) PLATFORM_DIR=$(PLATFORM_DIR) \
	PICTURE_DEF=build/$1/$(REVISION)/final.def $(views_environment_$1) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

$(levels:%=finish-%): finish-%: eco-%
	@$(call gds_merge,$*)
	@$(call picture,$*)

# hand-off views, one corner a session, the rest with the slow one
define handoff_corner
	@$(call layout,$1,handoff,build/$1/$(REVISION)/6_eco.odb,handoff/$(top_$1)_$2.lib handoff/$(top_$1)_$2.latency $(if $(filter SS,$2),$(addprefix handoff/$(top_$1).,lef v spef sdc)),handoff_$2,,CORNER=$2)

endef

$(partitions:%=handoff-%): handoff-%: finish-%
	$(foreach corner,$(view_corners),$(call handoff_corner,$*,$(corner)))
	@cp build/$*/$(REVISION)/final.gds build/$*/$(REVISION)/handoff/$(top_$*).gds

$(partitions:%=views-%): views-%: handoff-%

# the engine places the partitions from their routed views
slice_views = build/slice/$(REVISION)/handoff/wcmp_slice
rebalancer_views = build/rebalancer/$(REVISION)/handoff/wcmp_rebalancer
views_engine = $(foreach stem,$(slice_views) $(rebalancer_views),$(stem).lef $(stem)_SS.lib $(stem)_FF.lib)
views_environment_engine = SLICE_VIEWS=$(slice_views) REB_VIEWS=$(rebalancer_views)
latencies_engine = $(foreach stem,$(slice_views) $(rebalancer_views),$(stem)_SS.latency $(stem)_FF.latency)
floorplan-engine: $(partitions:%=handoff-%)

place: $(partitions:%=handoff-%) place-engine

# scan chains traced through the layout netlists, and once through a broken one
scan_netlists = wcmp_slice:build/slice/$(REVISION)/6_eco.v:16 wcmp_rebalancer:build/rebalancer/$(REVISION)/6_eco.v:48 \
	wcmp_engine:build/engine/$(REVISION)/6_eco.v:126
scan-check: eco-engine
	@python3 scripts/scan_shift.py --platform $(PLATFORM_DIR) \
		--level scan_shift_broken:tests/cases/scan_shift_broken.v:2 > build/scan_shift_broken.log; \
		test $$? -eq 1 && echo "scan-check: the broken chains of tests/cases fail as they should"
	python3 scripts/scan_shift.py --platform $(PLATFORM_DIR) --lef $(block_lefs_engine) \
		$(addprefix --level ,$(scan_netlists))

# scan shift simulated through the layout netlists
$(levels:%=scan-sim-%): eco-engine

# the flow through detailed routing at every level and in each checked revision, held
# to its reports, and the final revision held to the base's pins, macros and outline
other_revision = $(filter-out $(REVISION),$(CHECK_REVISIONS))
flow-ci: finish-engine
	python3 scripts/check_flow.py --revision $(REVISION) $(levels)
ifneq ($(other_revision),)
	@$(MAKE) --no-print-directory finish-engine REVISION=$(other_revision)
	python3 scripts/check_flow.py --revision $(other_revision) $(levels)
endif
ifneq ($(filter final,$(CHECK_REVISIONS)),)
	@$(foreach level,$(levels),python3 scripts/compare_revisions.py \
		--base build/$(level)/base/final.def --final build/$(level)/final/final.def &&) true
endif

# the final revision's design descriptions name the patched copy of the RTL
design_engine := design.json
design_slice := designs/slice.json
design_rebalancer := designs/rebalancer.json
final_design = python3 scripts/final_design.py --base $$(case $1 in engine) echo $(design_engine);; \
	slice) echo $(design_slice);; *) echo $(design_rebalancer);; esac) --out build/final/designs/$1.json

# every level from a clean checkout to GDS and a whole sign-off run at the release bars, one at a time;
# the final revision adds a hold on the base's pins and outline where a level's layout differs.
# A release run compares its figures with runs/signoff.csv and can't renew it, so RECORD=1 runs
# with --record in place of the release bars. The engine is built from its release sources.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_BARS ?= --release
signoff_flags = $(if $(filter 1,$(RECORD)),--record,$(SIGNOFF_BARS))
signoff_results = build/signoff/results_$(REVISION).txt

# own scripts that count toward sign-off, each run in the given revision alone
signoff_scripts := checks scan-check scan-sim scan-sim-fails four-state shadow-mutants check-spares check-views \
	check-scan-description flat-timing model-check handoff access-mutants apb-reset reset-lock

# The sign-off runs and the own scripts are on separate lines, because make -n runs every
# line that calls make. Their results meet in $(signoff_results).
signoff: finish-engine engine-sources
	@mkdir -p build/signoff; : > $(signoff_results); \
	for level in $(levels); do \
		config=signoff/$$level.toml; out=build/signoff/$$level; defines="-D revision=$(REVISION)"; \
		if [ $(REVISION) = final ]; then \
			out=$$out-final; test -f signoff/$$level-final.toml && config=signoff/$$level-final.toml; \
			defines="$$defines -D suffix=-final"; \
			if [ $$level = engine ]; then defines="$$defines -D rtl=build/final/rtl"; else \
				$(call final_design,$$level) || echo "final design of $$level: FAIL" >> $(signoff_results); \
				defines="$$defines -D design=build/final/designs/$$level.json"; \
			fi; \
		fi; \
		test $$level = engine && defines="$$defines -D design=$(sources_dir)/design.json"; \
		start=$$(date +%s); echo "signoff: $$level $(REVISION) started $$(date -u +%H:%M:%S)"; \
		signoff run $$config -j $(SIGNOFF_JOBS) $(signoff_flags) $$defines --out $$out; \
		code=$$?; seconds=$$(( $$(date +%s) - start )); \
		echo "$$level,$(REVISION),$$code,$$seconds" >> build/signoff/wall_$(REVISION).csv; \
		echo "signoff: $$level $(REVISION) exit $$code after $$seconds s"; \
		echo "sign-off of $$level: exit $$code after $$seconds s" >> $(signoff_results); \
	done
	@mkdir -p build/signoff; for script in $(signoff_scripts); do \
		start=$$(date +%s); echo "signoff: $$script in the $(REVISION) revision"; \
		if $(MAKE) --no-print-directory $$script CHECK_REVISIONS=$(REVISION); then result=PASS; else result=FAIL; fi; \
		echo "$$script: $$result after $$(( $$(date +%s) - start )) s" >> $(signoff_results); \
	done
	@echo "signoff: $(REVISION) revision"; sed 's/^/signoff:   /' $(signoff_results); \
	if [ $$(grep -c "^sign-off of " $(signoff_results)) -ne $(words $(levels)) ] || \
		[ $$(grep -c "^[a-z-]*: [A-Z]* after " $(signoff_results)) -ne $(words $(signoff_scripts)) ]; then \
		echo "signoff: FAIL, $(signoff_results) lacks a result"; exit 1; fi; \
	if grep -q ": FAIL\|: exit [1-9]" $(signoff_results); then echo "signoff: FAIL, a sign-off run or an own script failed"; exit 1; fi; \
	echo "signoff: every level's sign-off run exited 0 and every own script passed"

# flat timing of the engine over every level's routed netlist, one mode and corner a session
flat_modes := func shift
flat_corners := SS TT FF

# $(call flat_timing_sessions,NAME,OUT_DIR[,ENVIRONMENT])
define flat_timing_sessions
	@mkdir -p $2
	@for mode in $(flat_modes); do for corner in $(flat_corners); do \
		stem=$2/flat_$${mode}_$${corner}; \
		echo "$1: $$mode at $$corner"; \
		$(call time_flat,scripts/flat_timing.tcl,SIGNOFF_MODE=$$mode CORNER=$$corner REVISION=$(REVISION) \
			OUT_DIR=$2 $3) > $$stem.log 2>&1 || { tail -20 $$stem.log; exit 1; }; \
		grep " worst " $$stem.rpt; \
	done; done
endef

flat-timing-reports: eco-engine
	$(call flat_timing_sessions,flat-timing,build/flat_timing/$(REVISION))

# no negative slack in the reports, but for the misses that signoff/pending lists
flat-timing: flat-timing-reports
	python3 scripts/check_flat_timing.py --revision $(REVISION) --modes $(flat_modes) --corners $(flat_corners)

# The same check must fail on the reports of tests/cases, for their three faults alone.
bad_flat_timing = tests/cases/flat_timing_bad
bad_flat_timing_faults = flat-timing-base-func-FF-hold:,$(bad_flat_timing)/base/flat_shift_SS.rpt line 3:,$(bad_flat_timing)/base/flat_shift_FF.rpt: missing
flat-timing-fails:
	@mkdir -p build/checks
	@echo "flat-timing-fails: $(bad_flat_timing), a hold miss at FF that is not listed, a line cut short" \
		"in shift at SS and the shift report at FF missing, with a listed setup miss at SS"
	@python3 scripts/check_flat_timing.py --reports $(bad_flat_timing) --revision base \
		--pending $(bad_flat_timing)/pending > build/checks/flat_timing_bad.log 2>&1; status=$$?; \
		grep "^FAIL\|^LISTED" build/checks/flat_timing_bad.log; \
		if [ $$status -ne 1 ]; then echo "flat-timing-fails: FAIL, exit $$status where 1 was expected"; exit 1; fi; \
		faults="$(bad_flat_timing_faults)"; IFS=','; count=0; for fault in $$faults; do count=$$((count + 1)); \
			grep -qF "FAIL $$fault" build/checks/flat_timing_bad.log || \
				{ echo "flat-timing-fails: FAIL, '$$fault' was not found"; exit 1; }; \
		done; \
		if ! grep -q "^LISTED flat-timing-base-func-SS-setup:" build/checks/flat_timing_bad.log; then \
			echo "flat-timing-fails: FAIL, the listed setup miss was not reported"; exit 1; fi; \
		if [ $$(grep -c "^FAIL" build/checks/flat_timing_bad.log) -ne $$count ]; then \
			echo "flat-timing-fails: FAIL, more than the $$count faults failed"; exit 1; fi; \
		echo "flat-timing-fails: PASS, the check failed on the $$count faults alone and reported the listed miss"

# the partitions' timing models against their routed netlists and parasitics, both
# linked into the engine, one corner a session
model_corners := SS FF

# $(call model_check_sessions,NAME,OUT_DIR[,ENVIRONMENT])
define model_check_sessions
	@mkdir -p $2
	@for corner in $(model_corners); do \
		stem=$2/model_check_$$corner; rm -f $$stem.txt; \
		echo "$1: $$corner"; \
		$(call time_flat,scripts/model_check.tcl,CORNER=$$corner REVISION=$(REVISION) \
			OUT_DIR=$2 $3) > $$stem.log 2>&1 || { tail -20 $$stem.log; exit 1; }; \
	done
	@python3 scripts/model_check.py $(model_corners:%=$2/model_check_%.txt) > $2/summary.txt; \
		status=$$?; cat $2/summary.txt; exit $$status
endef

model-check: eco-engine
	$(call model_check_sessions,model-check,build/model_check/$(REVISION))

# The summary must fail on the bad table of tests/cases, for its five faults alone.
bad_model_check = tests/cases/model_check_bad
model-check-fails:
	@mkdir -p build/checks
	@echo "model-check-fails: $(bad_model_check), the FF table missing, a short row, a row without its model" \
		"value, a wrong difference and an input without its setup row"
	@python3 scripts/model_check.py $(bad_model_check)/model_check_SS.txt $(bad_model_check)/model_check_FF.txt \
		> build/checks/model_check_bad.log 2>&1; status=$$?; \
		grep "^FAIL" build/checks/model_check_bad.log; \
		if [ $$status -ne 1 ]; then echo "model-check-fails: FAIL, exit $$status where 1 was expected"; exit 1; fi; \
		for fault in "table" "parse" "one view" "difference" "classes"; do \
			grep -q "^FAIL $$fault:" build/checks/model_check_bad.log || \
				{ echo "model-check-fails: FAIL, '$$fault' was not found"; exit 1; }; \
		done; \
		if [ $$(grep -c "^FAIL" build/checks/model_check_bad.log) -ne 5 ]; then \
			echo "model-check-fails: FAIL, more than the five faults failed"; exit 1; fi; \
		echo "model-check-fails: PASS, the summary failed on the five faults alone"

# hand-off views of the engine: the abstract from its routed database, and the timing
# models, netlist, parasitics and constraints with the engine linked flat over every level
engine_handoff = build/engine/$(REVISION)/handoff
engine_netlists = $(foreach level,$(partitions),build/$(level)/$(REVISION)/6_eco.v)
engine_parasitics = $(foreach level,$(partitions),$(top_$(level)):build/$(level)/$(REVISION)/6_eco.spef)
engine_timing_inputs = $(foreach level,$(levels),build/$(level)/$(REVISION)/6_eco.v build/$(level)/$(REVISION)/6_eco.spef)
engine_timing_environment = MACROS="$(macros_slice) $(macros_rebalancer)" \
	PARTITION_NETLISTS="$(engine_netlists)" PARTITION_SPEFS="$(engine_parasitics)"
engine_view_files = $(addprefix $(engine_handoff)/$(top_engine),.gds .lef .v .spef .scan _func.sdc _shift.sdc \
	$(view_corners:%=_%.lib)) $(foreach level,$(partitions),$(addprefix $(engine_handoff)/$(top_$(level)),.spef .scan))

engine_slow_views = $(addprefix handoff/$(top_engine),.v .spef _func.sdc _shift.sdc) \
	$(foreach level,$(partitions),handoff/$(top_$(level)).spef)

# the slow corner's session also writes the netlist, parasitics and constraints
define engine_timing_view
	@$(call layout,engine,handoff_engine,build/engine/$(REVISION)/6_eco.odb,handoff/$(top_engine)_$1.lib $(if $(filter SS,$1),$(engine_slow_views)),handoff_$1,$(engine_timing_inputs),VIEW=$1 $(engine_timing_environment))

endef

# reports that the hand-off gathers where they exist, and the state of the checkout
signoff_suffix = $(if $(filter final,$(REVISION)),-final)
handoff_reports = $(wildcard $(levels:%=runs/signoff/%$(signoff_suffix).txt) \
	$(levels:%=build/signoff/%$(signoff_suffix)/report.json) build/flat_timing/$(REVISION)/*.rpt \
	$(foreach level,$(levels),build/$(level)/base/final.def build/$(level)/final/final.def))
git_commit = $(shell git rev-parse HEAD 2>/dev/null || echo unknown)
git_tree = $(shell git rev-parse HEAD > /dev/null 2>&1 || { echo unknown; exit; }; \
	test -z "$$(git status --porcelain)" && echo clean || echo modified)

handoff: handoff-engine

handoff-engine: finish-engine flat-timing-reports
	@$(call layout,engine,handoff_engine,build/engine/$(REVISION)/6_eco.odb,handoff/$(top_engine).lef,handoff_abstract,$(block_lefs_engine) build/rebalancer/$(REVISION)/6_eco.odb,VIEW=abstract REB_DB=build/rebalancer/$(REVISION)/6_eco.odb $(views_environment_engine))
	$(foreach corner,$(view_corners),$(call engine_timing_view,$(corner)))
	@$(STAMP) build/engine/$(REVISION)/handoff_gds.stamp --in build/engine/$(REVISION)/final.gds \
		--out $(engine_handoff)/$(top_engine).gds -- cp build/engine/$(REVISION)/final.gds $(engine_handoff)/$(top_engine).gds
	@$(STAMP) build/engine/$(REVISION)/handoff_manifest.stamp --in scripts/handoff_manifest.py scripts/compare_revisions.py \
		$(engine_view_files) $(handoff_reports) --out $(engine_handoff)/MANIFEST.txt --log build/engine/$(REVISION)/handoff_manifest.log -- \
		python3 scripts/handoff_manifest.py --folder $(engine_handoff) --revision $(REVISION) --top $(top_engine) \
		--levels $(levels) --flat-corners $(flat_corners) \
		--commit $(git_commit) --tree $(git_tree)

# scan chain descriptions, each level's in its own hand-off folder, and the
# partitions' beside the engine's, whose segments refer to them
scan_description = build/$1/$(or $2,$(REVISION))/handoff/$(top_$1).scan
scan_liberty = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_*.lib.gz)
scan_lefs_slice = $(foreach macro,$(macros_slice),$(PLATFORM_DIR)/lef/$(macro).lef)
scan_lefs_rebalancer = $(foreach macro,$(macros_rebalancer),$(PLATFORM_DIR)/lef/$(macro).lef)
scan_lefs_engine = $(block_lefs_engine)
scan_described_engine = $(foreach level,$(partitions),$(call scan_description,$(level)))

.PHONY: $(levels:%=scan-description-%) check-scan-description check-scan-description-fails

$(levels:%=scan-description-%): scan-description-%: eco-%
	@mkdir -p build/$*/$(REVISION)/handoff
	@$(STAMP) build/$*/$(REVISION)/scan_description.stamp \
		--in scripts/scan_description.py scripts/scan_shift.py build/$*/$(REVISION)/6_eco.v constraints/$*.sdc \
		$(scan_lefs_$*) $(scan_described_$*) \
		--out $(call scan_description,$*) --log build/$*/$(REVISION)/scan_description.log -- \
		python3 scripts/scan_description.py --design $(top_$*) --revision $(REVISION) \
		--netlist build/$*/$(REVISION)/6_eco.v --constraints constraints/$*.sdc \
		--lef $(cell_lefs) $(scan_lefs_$*) --liberty $(scan_liberty) \
		$(addprefix --partition ,$(scan_described_$*)) --out $(call scan_description,$*)
	@$(foreach file,$(scan_described_$*),cp $(file) build/$*/$(REVISION)/handoff/ &&) true

scan-description-engine: $(partitions:%=scan-description-%)
$(partitions:%=handoff-%): handoff-%: scan-description-%
handoff-engine: scan-description-engine

# each level's description read back against a trace of its netlist, in each checked revision
check_scan_description = python3 scripts/check_scan_description.py --platform $(PLATFORM_DIR) \
	--lef $(foreach level,$(partitions),build/$(level)/$1/handoff/$(top_$(level)).lef) \
	$(foreach level,$(levels),--level $(top_$(level)):build/$(level)/$1/6_eco.v:$(scan_chains_$(level)):$(call scan_description,$(level),$1))
check-scan-description:
	@$(foreach revision,$(CHECK_REVISIONS),$(MAKE) --no-print-directory scan-description-engine REVISION=$(revision) &&) true
	@status=0; $(foreach revision,$(CHECK_REVISIONS),$(call check_scan_description,$(revision)) || status=1;) exit $$status

# The same check must fail on the bad description of tests/cases, for its three faults alone.
bad_scan = tests/cases/scan_description_bad
check-scan-description-fails:
	@mkdir -p build/checks
	@echo "check-scan-description-fails: $(bad_scan), flops 2 and 3 of chain 0 swapped and chain 1 one flop too long"
	@python3 scripts/check_scan_description.py --platform $(PLATFORM_DIR) \
		--level scan_small:$(bad_scan)/scan_small.v:2:$(bad_scan)/scan_small.scan > build/checks/scan_description_bad.log 2>&1; \
		status=$$?; grep "FAIL" build/checks/scan_description_bad.log; \
		if [ $$status -ne 1 ]; then echo "check-scan-description-fails: FAIL, exit $$status where 1 was expected"; exit 1; fi; \
		for fault in "chain 0: element 2 is 'flop 2 third0" "chain 0: element 3 is 'flop 3 second0" \
			"chain 1: length 3 in the description, 2 in the netlist"; do \
			grep -qF "FAIL scan_small $$fault" build/checks/scan_description_bad.log || \
				{ echo "check-scan-description-fails: FAIL, '$$fault' was not found"; exit 1; }; \
		done; \
		if [ $$(grep -c "FAIL scan_small" build/checks/scan_description_bad.log) -ne 3 ]; then \
			echo "check-scan-description-fails: FAIL, more than the three faults failed"; exit 1; fi; \
		echo "check-scan-description-fails: PASS, the check failed on the three faults alone"

# own check of the engine's views against its routed layout, in each checked revision
view_check_lefs = $(cell_lefs) $(foreach level,$(partitions),$(foreach macro,$(macros_$(level)),$(PLATFORM_DIR)/lef/$(macro).lef))
check-views: flow-ci
	@$(foreach revision,$(CHECK_REVISIONS),$(MAKE) --no-print-directory handoff-engine REVISION=$(revision) &&) true
	@status=0; for revision in $(CHECK_REVISIONS); do \
		views=build/engine/$$revision/handoff; \
		python3 scripts/check_views.py --def build/engine/$$revision/final.def --abstract $$views/$(top_engine).lef \
			--liberty $(foreach corner,$(view_corners),$$views/$(top_engine)_$(corner).lib) \
			--sdc $$views/$(top_engine)_func.sdc --inner u_rebalancer:build/rebalancer/$$revision/final.def \
			--lef $(view_check_lefs) $(foreach level,$(partitions),build/$(level)/$$revision/handoff/$(top_$(level)).lef) \
			|| status=1; \
	done; exit $$status

# The same check must fail on the bad views of tests/cases, for their five faults alone.
bad_views = tests/cases/check_views_bad
bad_view_faults := pin places,keep-out in the abstract,window straps,open tracks (M8),setup budget (SS)
check-views-fails:
	@mkdir -p build/checks
	@echo "check-views-fails: $(bad_views), a pin moved, M2 blocked over the keep-out, the M7 strap left out of the window, M8 blocked over the die and a setup past its budget"
	@python3 scripts/check_views.py --def $(bad_views)/wcmp_engine.def --abstract $(bad_views)/wcmp_engine.lef \
		--liberty $(bad_views)/wcmp_engine_SS.lib --sdc $(bad_views)/wcmp_engine_func.sdc \
		--lef $(bad_views)/blocks.lef > build/checks/check_views_bad.log 2>&1; status=$$?; \
		grep "^FAIL" build/checks/check_views_bad.log; \
		if [ $$status -ne 1 ]; then echo "check-views-fails: FAIL, exit $$status where 1 was expected"; exit 1; fi; \
		faults="$(bad_view_faults)"; IFS=','; count=0; for fault in $$faults; do count=$$((count + 1)); \
			grep -qF "FAIL $$fault:" build/checks/check_views_bad.log || \
				{ echo "check-views-fails: FAIL, '$$fault' was not found"; exit 1; }; \
		done; \
		if [ $$(grep -c "^FAIL" build/checks/check_views_bad.log) -ne $$count ]; then \
			echo "check-views-fails: FAIL, more than the $$count faults failed"; exit 1; fi; \
		echo "check-views-fails: PASS, the check failed on the $$count faults alone"

# The floorplan check must fail on the planted faults of tests/cases, and on them alone.
bad_floorplan_faults := utilization,sram macros,pin sides,keep-out cells,keep-out wires,window place,window wires,scan flops
check-floorplan-fails:
	@mkdir -p build/checks
	@echo "check-floorplan-fails: tests/cases/check_floorplan_bad, eight planted faults"
	@python3 scripts/check_floorplan.py --self-test > build/checks/check_floorplan_bad.log 2>&1; status=$$?; \
		grep "^FAIL" build/checks/check_floorplan_bad.log; \
		if [ $$status -ne 0 ]; then echo "check-floorplan-fails: FAIL, the self-test exited $$status"; exit 1; fi; \
		faults="$(bad_floorplan_faults)"; IFS=','; count=0; for fault in $$faults; do count=$$((count + 1)); \
			grep -q "^FAIL $$fault:" build/checks/check_floorplan_bad.log || \
				{ echo "check-floorplan-fails: FAIL, '$$fault' was not found"; exit 1; }; \
		done; \
		if [ $$(grep -c "^FAIL" build/checks/check_floorplan_bad.log) -ne $$count ]; then \
			echo "check-floorplan-fails: FAIL, more than the $$count planted faults failed"; exit 1; fi; \
		echo "check-floorplan-fails: PASS, the check failed on the $$count planted faults alone"

# own check of the spare cell groups of every routed level, in each checked revision,
# with the misses that signoff/pending lists as spares-LEVEL-REVISION-ITEM
check-spares: flow-ci
	@status=0; for revision in $(CHECK_REVISIONS); do for level in $(levels); do \
		blocks=; test $$level = engine && blocks="$(foreach level,$(partitions),build/$(level)/$$revision/handoff/$(top_$(level)).lef)"; \
		python3 scripts/check_spares.py --level $$level --revision $$revision --def build/$$level/$$revision/final.def \
			--netlist build/$$level/$$revision/6_eco.v --lef $(view_check_lefs) $$blocks --pending signoff/pending \
			|| status=1; \
	done; done; exit $$status

# The same check must fail on the spares of tests/cases, for their five faults alone.
bad_spares = tests/cases/check_spares_bad
check-spares-fails:
	@mkdir -p build/checks
	@echo "check-spares-fails: $(bad_spares), a group without its XOR2, a spare input on a signal net, a spare flop" \
		"clocked from its tie net, another in the scan chain and a row end out of reach"
	@python3 scripts/check_spares.py --level slice --revision base --def $(bad_spares)/spares.def \
		--netlist $(bad_spares)/spares.v --lef $(cell_lefs) > build/checks/check_spares_bad.log 2>&1; status=$$?; \
		grep "^FAIL" build/checks/check_spares_bad.log; \
		if [ $$status -ne 1 ]; then echo "check-spares-fails: FAIL, exit $$status where 1 was expected"; exit 1; fi; \
		for fault in "spare groups" "spare inputs" "spare clocks" "spare scan" "spare reach"; do \
			grep -q "^FAIL $$fault:" build/checks/check_spares_bad.log || \
				{ echo "check-spares-fails: FAIL, '$$fault' was not found"; exit 1; }; \
		done; \
		if [ $$(grep -c "^FAIL" build/checks/check_spares_bad.log) -ne 5 ]; then \
			echo "check-spares-fails: FAIL, more than the five faults failed"; exit 1; fi; \
		echo "check-spares-fails: PASS, the check failed on the five faults alone"

# The list of spares in use must fail where it names a spare still on its tie net and
# leaves out one that is off it, on the bad spares of tests/cases.
bad_spares_in_use = tests/cases/check_spares_in_use_bad
check-spares-in-use-fails:
	@mkdir -p build/checks
	@echo "check-spares-in-use-fails: $(bad_spares_in_use)/in_use.txt names spare_g00_nand2_0, which is on its tie net," \
		"and leaves out spare_g01_nand2_0, whose input is on a signal net"
	@python3 scripts/check_spares.py --level slice --revision base --def $(bad_spares)/spares.def \
		--netlist $(bad_spares)/spares.v --lef $(cell_lefs) --in-use $(bad_spares_in_use)/in_use.txt \
		> build/checks/check_spares_in_use_bad.log 2>&1; status=$$?; \
		grep "^FAIL spare inputs\|^FAIL spares in use" build/checks/check_spares_in_use_bad.log; \
		if [ $$status -ne 1 ]; then echo "check-spares-in-use-fails: FAIL, exit $$status where 1 was expected"; exit 1; fi; \
		grep -q "^FAIL spare inputs:.*spare_g01_nand2_0 B on n0" build/checks/check_spares_in_use_bad.log || \
			{ echo "check-spares-in-use-fails: FAIL, the unlisted spare_g01_nand2_0 was not found"; exit 1; }; \
		grep -q "^FAIL spares in use:.*spare_g00_nand2_0 is listed in use but is still on its tie net" \
			build/checks/check_spares_in_use_bad.log || \
			{ echo "check-spares-in-use-fails: FAIL, the listed spare_g00_nand2_0 was not found"; exit 1; }; \
		echo "check-spares-in-use-fails: PASS, the check failed on the unlisted spare and the listed one on its tie net"

# hold cells of every level by the endpoints they serve, at the fast corner, with
# scan inputs timed in shift mode and every other endpoint in functional mode.
# HOLD_CELLS_BEFORE names an earlier census folder to compare with.
hold_cells_dir = build/hold_cells/$(REVISION)
hold_margin := $(shell sed -n 's/^set hold_margin \([0-9.]*\).*/\1/p' flow/common.tcl)
hold_cell_models_engine = $(slice_views)_FF.lib $(rebalancer_views)_FF.lib
HOLD_CELLS_BEFORE ?=
hold-cells: eco-engine
	@mkdir -p $(hold_cells_dir)
	@for level in $(levels); do for mode in func shift; do \
		echo "hold-cells: $$level, $(REVISION) revision, $$mode timing"; \
		models=; test $$level = engine && models="$(hold_cell_models_engine)"; \
		$(call time_flat,scripts/hold_cells.tcl,LEVEL=$$level REVISION=$(REVISION) SIGNOFF_MODE=$$mode \
			BUILD_DIR=build/$$level/$(REVISION) OUT_DIR=$(hold_cells_dir) SDC=constraints/$$level.sdc \
			PARTITION_LIBERTY="$$models") > $(hold_cells_dir)/$${level}_$$mode.log 2>&1 || \
			{ tail -20 $(hold_cells_dir)/$${level}_$$mode.log; exit 1; }; \
	done; done
	python3 scripts/hold_cells.py $(HOLD_CELLS_BEFORE) $(hold_cells_dir) --margin $(hold_margin)

# The summary must fail on the bad census of tests/cases, for its two faults alone.
bad_hold_cells = tests/cases/hold_cells_bad
bad_hold_cell_faults := slice: $(bad_hold_cells)/slice_func_paths.rpt line 59:,rebalancer: $(bad_hold_cells)/rebalancer_shift_nominal.rpt: missing
hold-cells-fails:
	@mkdir -p build/checks
	@echo "hold-cells-fails: $(bad_hold_cells), a slice path row cut short and the rebalancer's nominal shift paths missing"
	@python3 scripts/hold_cells.py $(bad_hold_cells) --levels slice rebalancer > build/checks/hold_cells_bad.log 2>&1; \
		status=$$?; grep "FAIL" build/checks/hold_cells_bad.log; \
		if [ $$status -ne 1 ]; then echo "hold-cells-fails: FAIL, exit $$status where 1 was expected"; exit 1; fi; \
		faults="$(bad_hold_cell_faults)"; IFS=','; count=0; for fault in $$faults; do count=$$((count + 1)); \
			grep -qF "hold_cells: FAIL $$fault" build/checks/hold_cells_bad.log || \
				{ echo "hold-cells-fails: FAIL, '$$fault' was not found"; exit 1; }; \
		done; \
		if [ $$(grep -c "^hold_cells: FAIL [a-z]*:" build/checks/hold_cells_bad.log) -ne $$count ]; then \
			echo "hold-cells-fails: FAIL, more than the $$count faults failed"; exit 1; fi; \
		echo "hold-cells-fails: PASS, the summary failed on the $$count faults alone"

# Release 1.5's sources of the revision, the RTL and the testbench with eco/metal.patch
# alone, on which the core reset bench must fail
metal_dir = build/metal/$(REVISION)

.PHONY: metal-rtl

metal-rtl: $(if $(filter final,$(REVISION)),final-rtl)
	@scratch=$(metal_dir)/patched.$$$$; rm -rf $$scratch; mkdir -p $$scratch && \
	cp -r $(sources_origin) $$scratch/rtl && cp -r tb $$scratch/tb && \
	patch --quiet -p1 -d $$scratch < eco/metal.patch || \
		{ rm -rf $$scratch; echo "metal-rtl: eco/metal.patch does not apply to $(sources_origin) and tb"; exit 1; }; \
	for part in rtl tb; do \
		diff -rq $$scratch/$$part $(metal_dir)/$$part > /dev/null 2>&1 || \
			{ rm -rf $(metal_dir)/$$part && mv $$scratch/$$part $(metal_dir)/$$part; }; \
	done; rm -rf $$scratch
	@echo "metal-rtl: $(metal_dir)/rtl and tb are $(sources_origin) and tb with eco/metal.patch"

# Release 1.6's sources of the revision, the RTL and the testbench with eco/metal.patch and
# eco/core_reset.patch, on which the reset order runs must fail
release16_dir = build/release16/$(REVISION)

.PHONY: release16-rtl

release16-rtl: $(if $(filter final,$(REVISION)),final-rtl)
	@scratch=$(release16_dir)/patched.$$$$; rm -rf $$scratch; mkdir -p $$scratch && \
	cp -r $(sources_origin) $$scratch/rtl && cp -r tb $$scratch/tb && \
	for patch in eco/metal.patch eco/core_reset.patch; do \
		patch --quiet -p1 -d $$scratch < $$patch || \
			{ rm -rf $$scratch; echo "release16-rtl: $$patch does not apply to $(sources_origin) and tb"; exit 1; }; \
	done; \
	for part in rtl tb; do \
		diff -rq $$scratch/$$part $(release16_dir)/$$part > /dev/null 2>&1 || \
			{ rm -rf $(release16_dir)/$$part && mv $$scratch/$$part $(release16_dir)/$$part; }; \
	done; rm -rf $$scratch
	@echo "release16-rtl: $(release16_dir)/rtl and tb are $(sources_origin) and tb with eco/metal.patch eco/core_reset.patch"

# protocol models, outside CI
model:
	$(MAKE) -C model/protocol

# sign-off checks while working
bench: sources-base
	$(foreach level,$(levels),signoff run signoff/$(level).toml -j $(THREADS) $(if $(filter engine,$(level)),-D design=build/sources/base/design.json) --only lock,design,bench --out build/signoff/$(level).bench &&) true

early: sources-base
	$(foreach level,$(levels),signoff run signoff/$(level).toml -j $(THREADS) $(if $(filter engine,$(level)),-D design=build/sources/base/design.json) --early $(firstword $(wildcard build/$(level)/base/3_place.def) build/$(level)/base/synth.v) &&) true


# own checks of the laid-out design, each seen to fail once on a bad input, with the
# monitor's window measured again in the routed layouts of the levels that carry it
floorplan_args_engine = --lef $(slice_views).lef --lef $(rebalancer_views).lef \
	--rebalancer-def build/rebalancer/$(REVISION)/3_place.def
routed_floorplan_args_engine = --lef $(slice_views).lef --lef $(rebalancer_views).lef \
	--rebalancer-def build/rebalancer/$(REVISION)/final.def
checks: flow-ci check-floorplan-fails
	$(foreach level,$(levels),python3 scripts/check_floorplan.py --level $(level) --revision $(REVISION) \
		--def build/$(level)/$(REVISION)/3_place.def $(floorplan_args_$(level)) &&) true
	$(foreach level,rebalancer engine,python3 scripts/check_floorplan.py --level $(level) --revision $(REVISION) \
		--routed --def build/$(level)/$(REVISION)/final.def $(routed_floorplan_args_$(level)) &&) true
	python3 scripts/check_vt.py --self-test build/slice/$(REVISION)/final.def
	python3 scripts/check_vt.py $(foreach revision,$(CHECK_REVISIONS),$(foreach level,$(levels),build/$(level)/$(revision)/final.def))
	python3 scripts/compare_revisions.py --self-test build/slice/$(REVISION)/final.def

# the reference model's own tests
model-test:
	python3 -m pytest -q model

# mutants over every module, drawn at the engine
mutants-ci: sources-base
	signoff run signoff/engine.toml -j $(THREADS) -D design=build/sources/base/design.json --only mutants --out build/signoff/engine.mutants

# what CI runs
test: bench model-test flow-ci checks check-views check-views-fails check-scan-description check-scan-description-fails \
	check-spares check-spares-fails flat-timing-fails model-check-fails hold-cells-fails scan-check scan-sim scan-sim-fails early four-state four-state-fails \
	mutants-ci shadow-unit shadow-unit-fails shadow-mutants shadow-mutants-fails \
	access-mutants access-mutants-fails apb-reset apb-reset-fails reset-order-fails reset-lock reset-runs-fails visit-time
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=6_eco.v EQUIV_AFTER=eco

clean:
	rm -rf build/slice build/rebalancer build/engine build/final build/sources build/metal build/release16 build/signoff
