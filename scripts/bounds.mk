# INDEX BOUNDS
# The assertions of tb/qps_index_bounds.sv are bound into the RTL and run
# with the bench's own tests in the simulator. They stay out of the bench
# in design.json because the sign-off bench may not reach inside the design.
BOUNDS = build/bounds
BOUNDS_DESIGN ?= design.json
BOUNDS_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(foreach macro,$(MACROS),macros/$(macro).v)
BOUNDS_TIMEOUT = 300
read_json = python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda node, key: node[int(key) if isinstance(node, list) else key], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(*value if isinstance(value, list) else [value], sep="\n")'

.PHONY: check-index-bounds check-index-bounds-bad

# Runs the bench that a JSON file gives, in the layout of design.json, on
# the RTL with the assertions bound. Every run must end in BENCH PASS with
# no assertion failed, and both checkers must have reported, since a bind
# that finds no target would leave a run passing with nothing checked.
# Arguments: the JSON file and the work folder.
bounds_check = mkdir -p $(2) && \
  { printf '%s\n' $(BOUNDS_MODELS) $(RTL_FILES) && $(read_json) $(1) bench files && echo tb/qps_index_bounds.sv; } \
    > $(2)/files.f && \
  top=$$($(read_json) $(1) bench top) && period=$$($(read_json) $(1) clocks 0 period_ns) && \
  $(read_json) $(1) bench plusargs > $(2)/runs.txt \
  || { echo "FAIL index-bounds: $(1) gives no bench to run"; exit 1; }; \
  runs=0; failed=""; \
  while read -r run; do \
    runs=$$((runs + 1)); log=$(2)/run$$runs.log; \
    timeout $(BOUNDS_TIMEOUT) $(call simulate_rtl,$$top,$(2)/files.f) $$run +period_ns=$$period > $$log 2>&1 < /dev/null; \
    status=$$?; \
    last=$$(grep -v '^ *$$' $$log | tail -1); \
    bound=$$(grep -c '^index bounds on ' $$log); \
    fired=$$(grep -o 'index out of range: [^,]*, [^,]*' $$log | sort -u | sed 's/index out of range: //' | paste -sd ';' \
      | sed 's/;/; /g'); \
    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ $$bound -ne 2 ] || [ -n "$$fired" ]; then \
      failed="$$failed $$run (exit $$status, $$bound checkers$${fired:+, $$fired}; $$log)"; \
    fi; \
  done < $(2)/runs.txt; \
  if [ $$runs -eq 0 ]; then echo "FAIL index-bounds: no bench run in $(1)"; exit 1; fi; \
  if [ -n "$$failed" ]; then echo "FAIL index-bounds:$$failed"; exit 1; fi; \
  echo "PASS index-bounds: $$runs bench runs passed with the four index assertions bound"

# BOUNDS_DESIGN=design_1g.json runs the bench at the 1 GHz grade's period.
check-index-bounds:
	@$(call bounds_check,$(BOUNDS_DESIGN),$(BOUNDS)/$(basename $(notdir $(BOUNDS_DESIGN))))

# The bad bench forces the completion queue's head to 6 in one run and the
# write buffer's entry select to 3 in the other, each for one cycle.
check-index-bounds-bad:
	@mkdir -p $(BOUNDS)
	@($(call bounds_check,tests/cases/index_bounds_bad/bench.json,$(BOUNDS)/bad)) > $(BOUNDS)/bad.txt; \
	  scripts/expect_failure.sh index-bounds-bad $$? $(BOUNDS)/bad.txt "done_queue[done_head] with done_head = 6" \
	    "entry_macro[write_entry] with write_entry = 3" "buffer_cqn[write_entry] with write_entry = 3" \
	    "buffer_state[write_entry] with write_entry = 3"
