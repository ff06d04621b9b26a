# Aubergine-WCMP engine build

THREADS ?= 4
REVISION ?= base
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

layout_stages := floorplan place cts route handoff picture
flow_common = $(filter-out $(layout_stages:%=flow/%.tcl),$(wildcard flow/*.tcl))
view_corners := SS TT FF

include tools/tools.mk
include tools/checks.mk

.PHONY: synth place model bench early test clean final-rtl scan-check flow-ci signoff
.PHONY: $(foreach stage,synth floorplan place cts route finish views handoff,$(levels:%=$(stage)-%))

# synthesis, base and final revisions
synth: $(levels:%=synth-%)

$(levels:%=synth-%): synth-%: final-rtl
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
	@rm -rf build/final/rtl
	@mkdir -p build/final
	@cp -r rtl build/final/rtl
	@patch --quiet -p1 -d build/final < eco/final.patch
	@echo "final-rtl: build/final/rtl is rtl with eco/final.patch"
endif

# layout stages
$(levels:%=floorplan-%): floorplan-%: synth-%
	@$(call layout,$*,floorplan,,2_floorplan.odb,floorplan,$(views_$*),$(views_environment_$*))

$(levels:%=place-%): place-%: floorplan-%
	@$(call layout,$*,place,build/$*/$(REVISION)/2_floorplan.odb,3_place.odb 3_place.def,place,$(views_$*),$(views_environment_$*))

$(levels:%=cts-%): cts-%: place-%
	@$(call layout,$*,cts,build/$*/$(REVISION)/3_place.odb,4_cts.odb 4_cts.def,cts,$(views_$*),$(views_environment_$*))

$(levels:%=route-%): route-%: cts-%
	@$(call layout,$*,route,build/$*/$(REVISION)/4_cts.odb,5_route.odb 5_route.def 5_route.v,route,$(views_$*),$(views_environment_$*))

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
	--in scripts/gds_merge.py build/$1/$(REVISION)/5_route.def $(block_gds_$1) \
	--out build/$1/$(REVISION)/final.def build/$1/$(REVISION)/final.gds --log build/$1/$(REVISION)/finish.log -- \
	sh -c 'cp build/$1/$(REVISION)/5_route.def build/$1/$(REVISION)/final.def && \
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

$(levels:%=finish-%): finish-%: route-%
	@$(call gds_merge,$*)
	@$(call picture,$*)

# hand-off views, one corner a session, the rest with the slow one
define handoff_corner
	@$(call layout,$1,handoff,build/$1/$(REVISION)/5_route.odb,handoff/$(top_$1)_$2.lib $(if $(filter SS,$2),$(addprefix handoff/$(top_$1).,lef v spef sdc)),handoff_$2,,CORNER=$2)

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
floorplan-engine: $(partitions:%=handoff-%)

place: $(partitions:%=handoff-%) place-engine

# scan chains traced through the layout netlists, and once through a broken one
scan_netlists = wcmp_slice:build/slice/$(REVISION)/5_route.v:16 wcmp_rebalancer:build/rebalancer/$(REVISION)/5_route.v:48 \
	wcmp_engine:build/engine/$(REVISION)/5_route.v:126
scan-check: route-engine
	@python3 scripts/scan_shift.py --platform $(PLATFORM_DIR) \
		--level scan_shift_broken:tests/cases/scan_shift_broken.v:2 > build/scan_shift_broken.log; \
		test $$? -eq 1 && echo "scan-check: the broken chains of tests/cases fail as they should"
	python3 scripts/scan_shift.py --platform $(PLATFORM_DIR) --lef $(block_lefs_engine) \
		$(addprefix --level ,$(scan_netlists))

# the flow through detailed routing at every level, held to its reports
flow-ci: route-engine
	python3 scripts/check_flow.py --revision $(REVISION) $(levels)

# every level from a clean checkout to GDS and a whole sign-off run, one at a time
signoff: finish-engine
	@status=0; \
	for level in $(levels); do \
		signoff run signoff/$$level.toml -j $(THREADS) -D revision=$(REVISION) || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-check || status=1; \
	exit $$status

# protocol models, outside CI
model:
	$(MAKE) -C model/protocol

# sign-off checks while working
bench:
	$(foreach level,$(levels),signoff run signoff/$(level).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(level).bench &&) true

early:
	$(foreach level,$(levels),signoff run signoff/$(level).toml -j $(THREADS) --early $(firstword $(wildcard build/$(level)/base/3_place.def) build/$(level)/base/synth.v) &&) true

test: bench synth place early

clean:
	rm -rf build/slice build/rebalancer build/engine build/final build/signoff
