# Protocol models

RUMUR ?= rumur
BUILD ?= ../../build/protocol
THREADS ?= 4
FAIL_THREADS ?= 1
TIME_LIMIT ?= 300
VARIANT ?= 0

MODELS := move_messages lane_pipeline

# Each variant below breaks one rule of the design and must report this
# violation. They run on one thread so that the trace is the same each time.
EXPECT.move_messages.1 := candidate bucket no longer held by its source
EXPECT.move_messages.2 := an active flow changed member
EXPECT.move_messages.3 := candidate bucket no longer held by its source
EXPECT.move_messages.4 := candidate bucket no longer held by its source
EXPECT.lane_pipeline.1 := a move commits while a flow on its bucket is active
EXPECT.lane_pipeline.2 := a move commits while a flow on its bucket is active
EXPECT.lane_pipeline.3 := late lookup selects without its own move's decision
EXPECT.lane_pipeline.4 := result differs from the member its bucket holds

MUTANTS := $(patsubst EXPECT.%,%,$(filter EXPECT.%,$(.VARIABLES)))

.PHONY: all check check-fails tools clean $(MODELS:%=run-%) $(MUTANTS:%=fail-%)

# Each checker already runs THREADS threads.
.NOTPARALLEL:

all: check

check: $(MODELS:%=run-%)

check-fails: $(sort $(MUTANTS:%=fail-%))

tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "error: $(RUMUR) is not on PATH (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)

# Generate and compile one variant: model, variant, threads
define build
	@echo "generating $(1) variant $(2)"
	@grep -q '^  VARIANT: 0;' $(1).m || { echo "error: $(1).m has no VARIANT constant"; exit 1; }
	@sed 's/^  VARIANT: 0;/  VARIANT: $(2);/' $(1).m > $(BUILD)/$(1).$(2).m
	@$(RUMUR) --quiet --colour off --threads $(3) --output $(BUILD)/$(1).$(2).c $(BUILD)/$(1).$(2).m
	@echo "compiling $(1) variant $(2)"
	@$(CC) -O2 -mcx16 -o $(BUILD)/$(1).$(2) $(BUILD)/$(1).$(2).c -lpthread
endef

# Run the design, which must finish in time with no violation
$(MODELS:%=run-%): run-%: tools
	$(call build,$*,$(VARIANT),$(THREADS))
	@echo "checking $* variant $(VARIANT), limit $(TIME_LIMIT) s"
	@log=$(BUILD)/$*.$(VARIANT).log; \
	timeout $(TIME_LIMIT) $(BUILD)/$*.$(VARIANT) > $$log 2>&1; status=$$?; \
	grep -E 'cover .* hit|states, .* rules fired' $$log; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, not finished within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -A2 'error trace for' $$log | tail -n 1; echo "$*: FAIL, trace in $$log"; exit 1; fi; \
	echo "$*: PASS"

# Run a broken variant, which must report its violation
$(MUTANTS:%=fail-%): fail-%: tools
	$(call build,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(FAIL_THREADS))
	@echo "checking that $* reports: $(EXPECT.$*)"
	@log=$(BUILD)/$*.log; \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $$log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$(EXPECT.$*)" $$log; then \
		grep -E 'states, .* rules fired' $$log; echo "$*: PASS, violation found"; \
	else \
		echo "$*: FAIL, expected violation not reported (status $$status, log $$log)"; exit 1; \
	fi

clean:
	rm -f $(addprefix $(BUILD)/,$(foreach m,$(MODELS),$(m).*))
