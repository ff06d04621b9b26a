# Aubergine-WCMP engine build

THREADS ?= 4
REVISION ?= base
MODE ?= func
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))..)
STAMP := python3 scripts/stamp.py

partitions := slice rebalancer
levels := $(partitions) engine
top_slice := wcmp_slice
top_rebalancer := wcmp_rebalancer
top_engine := wcmp_engine
blackboxes_engine := wcmp_slice,wcmp_rebalancer

layout_stages := floorplan place views
flow_common = $(filter-out $(layout_stages:%=flow/%.tcl),$(wildcard flow/*.tcl))
view_corners := SS TT FF

include tools/tools.mk

.PHONY: synth place model bench early test clean final-rtl
.PHONY: $(foreach stage,synth floorplan place views,$(levels:%=$(stage)-%))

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

# one corner a session, and the abstract with the slow one
define views_corner
	@$(call layout,$1,views,build/$1/$(REVISION)/3_place.odb,views/$(top_$1)_$2.lib $(if $(filter SS,$2),views/$(top_$1).lef),views_$2,,CORNER=$2)

endef

$(partitions:%=views-%): views-%: place-%
	$(foreach corner,$(view_corners),$(call views_corner,$*,$(corner)))

# the engine places the partitions from their slow-corner views
slice_views = build/slice/$(REVISION)/views/wcmp_slice
rebalancer_views = build/rebalancer/$(REVISION)/views/wcmp_rebalancer
views_engine = $(slice_views).lef $(slice_views)_SS.lib $(rebalancer_views).lef $(rebalancer_views)_SS.lib
views_environment_engine = SLICE_LEF=$(slice_views).lef SLICE_LIB=$(slice_views)_SS.lib \
	REB_LEF=$(rebalancer_views).lef REB_LIB=$(rebalancer_views)_SS.lib
floorplan-engine: $(partitions:%=views-%)

place: $(partitions:%=views-%) place-engine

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
