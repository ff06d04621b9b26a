# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: $(call synthesize,LEVEL,REVISION,RTL_DIR,OUT_DIR[,PARAMETERS])
synthesize = $(STAMP) $4/synth.stamp \
	--in $(sort $(wildcard $3/*.sv)) tools/synth.tcl constraints/$1.sdc \
	--out $4/synth.v $4/counts.txt --log $4/synth.log -- \
	env LEVEL=$1 REVISION=$2 TOP=$(top_$1) RTL_DIR=$3 OUT_DIR=$4 PARAMETERS=$5 \
	BLACKBOXES=$(blackboxes_$1) SDC=constraints/$1.sdc SIGNOFF_MODE=func SIGNOFF_HOME=$(SIGNOFF_HOME) \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl

# layout stage: $(call layout,LEVEL,STAGE,IN_DB,OUTPUTS,STAMP_NAME,MORE_INPUTS,MORE_ENVIRONMENT[,FOLDER])
layout_dir = $(or $2,build/$1/$(REVISION))
layout = $(STAMP) $(call layout_dir,$1,$8)/$5.stamp \
	--in flow/$2.tcl $(call flow_settings,$1) $(wildcard tools/hooks/*.tcl) constraints/$1.sdc $(call layout_dir,$1,$8)/synth.v $3 $6 \
	--out $(addprefix $(call layout_dir,$1,$8)/,$4) --log $(call layout_dir,$1,$8)/$5.log -- \
	env LEVEL=$1 REVISION=$(REVISION) NETLIST=$(call layout_dir,$1,$8)/synth.v SDC=constraints/$1.sdc \
	MODE=$(MODE) SIGNOFF_MODE=$(MODE) SIGNOFF_HOME=$(SIGNOFF_HOME) IN_DB=$3 OUT_DIR=$(call layout_dir,$1,$8) \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TOOL_HOOKS=tools/hooks $7 \
	$(LAYPNR) -threads $(THREADS) -exit flow/$2.tcl

# timing session: $(call time_flat,SCRIPT,ENVIRONMENT)
time_flat = env PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_HOME=$(SIGNOFF_HOME) THREADS=$(THREADS) $2 \
	$(LAYPNR) -threads $(THREADS) -exit $1

# simulation and equivalence
simulate = $(POPPY) sim
prove = $(EQCHECK) --config
