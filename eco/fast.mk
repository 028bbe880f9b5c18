# 1.25 GHz speed grade of the metal-only change

FAST_DIR ?= $(dir $(BUILD))fast
FAST_SOURCE := $(FAST_DIR)/src
FAST_PATCHES := $(ECO_PATCH) eco/no_estimate_word.patch eco/loop_path.patch
FAST_PERIOD_NS := 0.8
FAST_PERIOD_PS := 800
FAST_SDC := constraints/fast/func.sdc
FAST_LIMITS := signoff/ddc_fast.limits.toml
FAST_CASES := tests/cases/period_800ps
FAST_EARLY_OUT ?= build/signoff_early_fast
FAST_SETTINGS = fft_width=$(FFT_WIDTH) period=$(FAST_PERIOD_PS)

# Flow parameters of the grade
# ABC maps against the period. A target of 560 ps, which allows for the 232 ps that the loop path took beyond ABC's
# own estimate (632 ps) in release 1.3's delivered layout, placed the loop path 14 ps worse and restructured little
# else (run fast-place-abc). SLVT comes from the priced step after the tree only, up to its target slack and its cap.
FAST_ABC_TARGET_PS ?= $(FAST_PERIOD_PS)
FAST_SLVT_TARGET_PS ?= 25
FAST_SLVT_CAP_MW ?= 1.0
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST_DIR) RTL_FILES="$(FAST_RTL)" FLOW_SDC=$(FAST_SDC) \
  FLOW_PERIOD_PS=$(FAST_PERIOD_PS) FLOW_ABC_TARGET_PS=$(FAST_ABC_TARGET_PS) FLOW_VT_POLICY=priced \
  FLOW_SLVT_TARGET_PS=$(FAST_SLVT_TARGET_PS) FLOW_SLVT_CAP_MW=$(FAST_SLVT_CAP_MW) \
  FLOW_QUANT_RESERVE_PS=none \
  ACTIVITY_ARGS="--period-ns $(FAST_PERIOD_NS) --sdc $(FAST_SDC) --limits $(FAST_LIMITS)"

# Run a stage of the speed grade when the content of its inputs changed or its result is missing
# $(1) stage, $(2) input files, $(3) command, $(4) result, $(5) more text for the digest
define fast_stage
	@mkdir -p $(FAST_DIR)
	@digest=$$( (cat $(2); echo '$(FAST_SETTINGS) $(5)') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ -f $(FAST_DIR)/$(1).stamp ] && [ "$$(cat $(FAST_DIR)/$(1).stamp)" = "$$digest" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(FAST_DIR)/$(1).stamp; \
	  echo "$(1): running, log in $(FAST_DIR)/$(1).log"; \
	  start=$$(date +%s); \
	  if ( $(3) ) > $(FAST_DIR)/$(1).log 2>&1; then \
	    echo "$$digest" > $(FAST_DIR)/$(1).stamp; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(FAST_DIR)/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	fi
endef

.PHONY: fast fast-source fast-cases fast-synth fast-place fast-cts fast-route fast-early

fast: fast-source
	$(FAST_FLOW) gds

# Apply the grade's changes to a copy of a tree
# $(1) copy
FAST_PATCH_RUN = for patch in $(FAST_PATCHES); do \
  echo "applying $$patch"; (cd $(1) && patch -p1 < $(CURDIR)/$$patch) || exit 1; done

# Regenerate the copy's 800 ps cases and compare them with the committed set
# The committed set is moved aside first, so that a file that the generator no longer writes shows up too.
FAST_CASES_CHECK = rm -rf $(FAST_DIR)/cases_committed && \
  { [ -d $(FAST_SOURCE)/$(FAST_CASES) ] || { echo "no committed case set $(FAST_CASES)"; exit 1; }; } && \
  mv $(FAST_SOURCE)/$(FAST_CASES) $(FAST_DIR)/cases_committed && \
  (cd $(FAST_SOURCE) && python3 model/gen_cases.py --period-ns $(FAST_PERIOD_NS)) && \
  { diff -r $(FAST_DIR)/cases_committed $(FAST_SOURCE)/$(FAST_CASES) > $(FAST_DIR)/cases_diff.txt || \
    { head -n 20 $(FAST_DIR)/cases_diff.txt; \
      echo "$(FAST_CASES) differs from the patched model, run make fast-cases"; exit 1; }; } && \
  echo "800 ps cases equal the committed set"

# Point the copy's design at the 800 ps clk and constraints, and at its own files
# Sign-off reads a design's files from the project's root, so the copy's files, bench and case folder are rewritten
# to name the copy. A bench that still names the project's cases would pass on the wrong set, so that fails.
FAST_RELOCATE = python3 -c 'import json, sys; root, period = sys.argv[1], float(sys.argv[2]); \
  path = root + "/design.json"; design = json.load(open(path)); bench = design["bench"]; \
  clock = [clock for clock in design["clocks"] if clock["port"] == "clk"][0]; \
  clock["period_ns"] = period; clock["target_ns"] = period; \
  design["flow"]["sdc"] = ["constraints/fast/func.sdc"]; \
  design["files"] = [root + "/" + name for name in design["files"]]; \
  bench["files"] = [root + "/" + name for name in bench["files"]]; \
  bench["data"] = [root + "/" + name for name in bench["data"]]; \
  json.dump(design, open(path, "w"), indent=2)' $(FAST_SOURCE) $(FAST_PERIOD_NS) && \
  sed -i 's|"tests/cases/|"$(FAST_SOURCE)/tests/cases/|' $(FAST_SOURCE)/tb/ddc_tb.sv && \
  { grep -n '"$(FAST_SOURCE)/tests/cases/' $(FAST_SOURCE)/tb/ddc_tb.sv || \
    { echo "bench names no tests/cases/ to relocate"; exit 1; }; } && \
  { ! grep -n '"tests/cases' $(FAST_SOURCE)/tb/ddc_tb.sv || { echo "bench still names tests/cases"; exit 1; }; }

# Export the committed tree, apply the rounding change, the metal-only change and the loop path, and check the 800 ps
# cases
fast-source:
	$(call fast_stage,fast_source,$(FAST_PATCHES) eco/fast.mk,rm -rf $(FAST_SOURCE) && mkdir -p $(FAST_SOURCE) && \
	  git archive HEAD | tar -x -C $(FAST_SOURCE) && $(call FAST_PATCH_RUN,$(FAST_SOURCE)) && $(FAST_CASES_CHECK) && \
	  $(FAST_RELOCATE),$(FAST_SOURCE)/design.json,tree=$(ECO_TREE))

# Regenerate the committed 800 ps cases from the patched model
# The copy takes the working tree's files, committed or not, so that a change of the model or the scenarios goes into
# the same commit as its cases.
FAST_CASES_SOURCE := $(FAST_DIR)/cases_src
FAST_CASES_OUT ?= $(FAST_CASES)
fast-cases:
	@mkdir -p $(FAST_DIR)
	rm -rf $(FAST_CASES_SOURCE) && mkdir -p $(FAST_CASES_SOURCE)
	git ls-files -z --cached --others --exclude-standard | tar --null -T - --ignore-failed-read -c | \
	  tar -x -C $(FAST_CASES_SOURCE)
	$(call FAST_PATCH_RUN,$(FAST_CASES_SOURCE))
	cd $(FAST_CASES_SOURCE) && python3 model/gen_cases.py --period-ns $(FAST_PERIOD_NS) --output $(abspath $(FAST_CASES_OUT))

# Synthesis, placement, clock tree and routing of the copy with the grade's parameters
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_SOURCE)/design.json"))["files"]))')
fast-synth: fast-source
	$(FAST_FLOW) synth

fast-place: fast-source
	$(FAST_FLOW) place

fast-cts: fast-source
	$(FAST_FLOW) cts

fast-route: fast-source
	$(FAST_FLOW) route

# Constraints of the grade on its synthesized netlist
fast-early: fast-synth
	$(SIGNOFF) run signoff/ddc_fast.toml -D fast=$(FAST_DIR) --early $(FAST_DIR)/synth.v --out $(FAST_EARLY_OUT)

# Read-only timing count of the delivered database at 800 ps, with an SLVT swap held in the timer's sessions
.PHONY: fast-count
fast-count:
	COUNT_OUT=$(FAST_DIR)/count THREADS=$(THREADS) bash scripts/fast_count.sh

# The project's own checks of the grade's databases, its hand-off views and its two-load bench run
# The outline is the frozen design's, so the starting utilization is that of the frozen floorplan.
.PHONY: fast-checks
fast-checks: fast-source
	$(FAST_FLOW) check CHECK_ODB=$(FAST_DIR)/cts.odb CHECK_START=$(BUILD)/floorplan.odb
	$(FAST_FLOW) check CHECK_ODB=$(FAST_DIR)/final.odb CHECK_START=$(BUILD)/floorplan.odb
	$(FAST_FLOW) targets
	$(FAST_FLOW) scan-sim SCAN_ODB=$(FAST_DIR)/final.odb
	$(FAST_FLOW) views
	bash tests/bench/run_load_pair.sh --root $(FAST_SOURCE) --period-ns $(FAST_PERIOD_NS) --negative --out $(FAST_DIR)/load_pair

# Prove the loop-path patch equal to the copy with the other two patches, register for register
# The proof takes about 18 minutes on one thread, so CI leaves it out.
.PHONY: fast-equiv
fast-equiv:
	bash tests/equiv/run_loop_path_equiv.sh --out $(FAST_DIR)/equiv
