BUILD ?= $(abspath $(CURDIR)/../build/model)
# The flow exports THREADS for its own tools, so it is set here, not taken
# from the environment.
THREADS = 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --colour off
CC = cc
CFLAGS = -std=c11 -O2 -mcx16 -pthread

MODELS = message loop cq_pipeline
BAD_MODELS = cq_pipeline_bad

.PHONY: all clean rumur-installed $(MODELS) $(BAD_MODELS)
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass) $(BAD_MODELS:%=$(BUILD)/%.pass)

$(MODELS) $(BAD_MODELS): %: $(BUILD)/%.pass

# The checker generator is the Debian package rumur.
rumur-installed:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "error: $(RUMUR) not found; install it with 'apt-get update && apt-get install -y rumur'" >&2; \
	  exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | rumur-installed $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A model passes only when its checker ends with no error inside the time
# limit. Uncovered cover properties count as errors.
$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@echo "checking $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "error: $* did not finish within $(TIME_LIMIT) s" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  sed -n '/error trace/,$$p' $(BUILD)/$*.log | head -60 >&2; \
	  echo "error: $* failed, see $(BUILD)/$*.log" >&2; exit 1; \
	fi
	@grep -E "states, .* rules fired" $(BUILD)/$*.log
	@touch $@

# BAD COPY
# The bad copy of the CQ-state pipeline reads the file for a CQ that is in
# the write buffer. It passes only when the checker stops on that read.
BAD_ERROR = read data of a row written in its read cycle used

$(BUILD)/cq_pipeline_bad.m: cq_pipeline.m | $(BUILD)
	sed 's/^  BYPASS: true;.*/  BYPASS: false;/' $< > $@
	@grep -q '^  BYPASS: false;' $@ || { echo "error: BYPASS not found in $<" >&2; exit 1; }

$(BUILD)/cq_pipeline_bad.c: $(BUILD)/cq_pipeline_bad.m | rumur-installed
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/cq_pipeline_bad.pass: $(BUILD)/cq_pipeline_bad
	@rm -f $@
	@echo "checking cq_pipeline_bad, expecting: $(BAD_ERROR)"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/cq_pipeline_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "error: cq_pipeline_bad did not finish within $(TIME_LIMIT) s" >&2; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -q "Assertion failed: .*: $(BAD_ERROR)" $(BUILD)/cq_pipeline_bad.log; then \
	  grep -E "failed|Status|error" $(BUILD)/cq_pipeline_bad.log | head -20 >&2; \
	  echo "error: cq_pipeline_bad did not fail as expected, see $(BUILD)/cq_pipeline_bad.log" >&2; exit 1; \
	fi
	@grep "Assertion failed" $(BUILD)/cq_pipeline_bad.log
	@grep -E "states, .* rules fired" $(BUILD)/cq_pipeline_bad.log
	@touch $@

clean:
	rm -rf $(BUILD)
