# Metal-only change on the spare cells of the delivered layout

METAL_DIR ?= $(dir $(BUILD))metal
METAL_SOURCE := $(METAL_DIR)/src
METAL_START ?= $(ECO_DIR)/final.odb
METAL_PATCH ?= eco/no_estimate_word.patch
METAL_THREADS := 4
METAL_OPENROAD := BUILD_DIR=$(METAL_DIR) THREADS=$(METAL_THREADS) openroad -exit -no_init -threads $(METAL_THREADS)
METAL_SETTINGS = threads=$(METAL_THREADS) fft_width=$(FFT_WIDTH) start=$(abspath $(METAL_START))

# Run a stage of the change when the content of its inputs changed or its result is missing
# $(1) stage, $(2) input files, $(3) command, $(4) result, $(5) more text for the digest
define metal_stage
	@mkdir -p $(METAL_DIR)
	@digest=$$( (cat $(2); echo '$(METAL_SETTINGS) $(5)') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ -f $(METAL_DIR)/$(1).stamp ] && [ "$$(cat $(METAL_DIR)/$(1).stamp)" = "$$digest" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(METAL_DIR)/$(1).stamp; \
	  echo "$(1): running, log in $(METAL_DIR)/$(1).log"; \
	  start=$$(date +%s); \
	  if ( $(3) ) > $(METAL_DIR)/$(1).log 2>&1; then \
	    echo "$$digest" > $(METAL_DIR)/$(1).stamp; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(METAL_DIR)/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	fi
endef

.PHONY: metal metal-source metal-synth metal-map metal-final metal-timing metal-gds metal-layers

metal: metal-gds metal-timing metal-layers

# Export the committed tree, apply the rounding change and then this one, and regenerate the bench cases
# Sign-off reads a design's files from the project's root, so the copy's design.json and the bench's case folder are
# rewritten to name the copy.
METAL_RELOCATE = python3 -c 'import json, sys; root = sys.argv[1]; path = root + "/design.json"; \
  design = json.load(open(path)); bench = design["bench"]; \
  design["files"] = [root + "/" + name for name in design["files"]]; \
  bench["files"] = [root + "/" + name for name in bench["files"]]; \
  bench["data"] = [root + "/" + name for name in bench["data"]]; \
  json.dump(design, open(path, "w"), indent=2)' $(METAL_SOURCE) && \
  sed -i 's|"tests/cases/"|"$(METAL_SOURCE)/tests/cases/"|' $(METAL_SOURCE)/tb/ddc_tb.sv
metal-source:
	@test -f $(METAL_PATCH) || { echo "metal-source: no patch $(METAL_PATCH)"; exit 1; }
	$(call metal_stage,metal_source,$(ECO_PATCH) $(METAL_PATCH) eco/metal.mk,rm -rf $(METAL_SOURCE) && \
	  mkdir -p $(METAL_SOURCE) && git archive HEAD | tar -x -C $(METAL_SOURCE) && (cd $(METAL_SOURCE) && \
	  patch -p1 < $(CURDIR)/$(ECO_PATCH) && patch -p1 < $(abspath $(METAL_PATCH)) && python3 model/gen_cases.py) && \
	  $(METAL_RELOCATE),$(METAL_SOURCE)/rtl/tracking_loop.sv,tree=$(ECO_TREE))

# Synthesize the changed RTL with the frozen script, for the equivalence check
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SOURCE)/design.json"))["files"]))')
metal-synth: metal-source
	$(call metal_stage,metal_synth,$(METAL_RTL) flow/synth.tcl $(COMMON),BUILD_DIR=$(METAL_DIR) RTL_FILES="$(METAL_RTL)" $(YOSYS) flow/synth.tcl,$(METAL_DIR)/synth.v)

# Connect the spare cells and write the patched DEF
# The rounding change is built first when the start is its database.
metal-map: metal-synth $(if $(filter $(ECO_DIR)/final.odb,$(METAL_START)),eco-gds)
	@test -f $(METAL_START) || { echo "metal-map: no start database $(METAL_START)"; exit 1; }
	$(call metal_stage,metal_map,$(METAL_START) flow/metal.tcl $(COMMON),METAL_START=$(METAL_START) $(METAL_OPENROAD) flow/metal.tcl,$(METAL_DIR)/patched.def)

# Route the touched nets, splice them back and check them
# The touched nets are routed in a scratch session with every other net held as special wiring, spliced into the
# patched DEF and read into a fresh database, which must match the start but for those nets. The router's check of
# the spliced layout can mark corners that the scratch route did not see; flow/metal_final.tcl then writes them as
# keep-outs and exits with status 3, and the route runs again around them. A scratch route that shorts a touched net to
# a held net's wire releases that net and exits with status 3 itself, and the next attempt routes it too. A marker
# between a released net and a held net releases the held net as well, in place of a keep-out. The attempts are at
# most six.
METAL_ATTEMPTS := 6
METAL_ROUTE_RUN = rm -f $(METAL_DIR)/metal_keepouts.txt $(METAL_DIR)/metal_released.txt && \
  for attempt in $$(seq $(METAL_ATTEMPTS)); do \
  $(METAL_OPENROAD) flow/metal_route.tcl; status=$$?; \
  if [ $$status -eq 3 ]; then echo "metal: attempt $$attempt shorted held nets at the change"; continue; fi; \
  [ $$status -eq 0 ] || exit $$status; \
  python3 scripts/splice_def.py splice --patched $(METAL_DIR)/patched.def --routed $(METAL_DIR)/routed.def \
    --nets $(METAL_DIR)/metal_nets.txt $$([ -f $(METAL_DIR)/metal_released.txt ] && echo --released $(METAL_DIR)/metal_released.txt) \
    --out $(METAL_DIR)/spliced.def --supply-pins $(METAL_DIR)/supply_pins.txt || exit 1; \
  $(METAL_OPENROAD) flow/metal_final.tcl; status=$$?; \
  if [ $$status -eq 0 ]; then \
    python3 scripts/splice_def.py compare --start $(METAL_DIR)/start.def --final $(METAL_DIR)/final.def \
      --nets $(METAL_DIR)/metal_routed_nets.txt --report $(METAL_DIR)/metal_compare.rpt; exit $$?; \
  fi; \
  [ $$status -eq 3 ] || exit $$status; echo "metal: attempt $$attempt left markers at the change"; \
  done; exit 1
metal-final: metal-map
	$(call metal_stage,metal_final,$(METAL_DIR)/patched.def $(METAL_DIR)/metal_nets.txt $(METAL_DIR)/start.def \
	  $(METAL_DIR)/dont_touch.txt flow/metal_route.tcl scripts/splice_def.py flow/metal_final.tcl $(COMMON),$(METAL_ROUTE_RUN),$(METAL_DIR)/final.odb)

# Time the new paths on extracted wires, at each corner and mode
METAL_TIMING = BUILD_DIR=$(METAL_DIR) EXTRACT_ODB=$(METAL_DIR)/final.odb EXTRACT_SPEF=$(METAL_DIR)/final.spef \
  THREADS=$(METAL_THREADS) openroad -exit -no_init -threads $(METAL_THREADS) flow/extract.tcl && \
  for run in "SS func" "SS scan_shift" "FF func" "FF scan_shift"; do set -- $$run; \
  METAL_CORNER=$$1 METAL_MODE=$$2 $(METAL_OPENROAD) flow/metal_timing.tcl || exit 1; done
metal-timing: metal-final
	$(call metal_stage,metal_timing,$(METAL_DIR)/final.odb flow/metal_timing.tcl flow/extract.tcl $(SDC_FILES) \
	  constraints/scan_shift.sdc $(COMMON),$(METAL_TIMING),$(METAL_DIR)/metal_timing_FF_scan_shift.rpt)

metal-gds: metal-final
	$(call metal_stage,metal_gds,$(METAL_DIR)/final.def flow/gds.py,klayout -b -r flow/gds.py -rd build_dir=$(METAL_DIR),$(METAL_DIR)/final.gds)

# Four-state check of the changed RTL
.PHONY: metal-xcheck
metal-xcheck: metal-source
	bash tests/xcheck/run_xcheck.sh $(METAL_RTL)

# Compare the GDS with the rounding ECO's, layer by layer
# KLayout's Python module comes with the interpreter in PYTHON_EXE where the tools are installed that way.
metal-layers: metal-gds
	$(call metal_stage,metal_layers,$(ECO_DIR)/final.gds $(METAL_DIR)/final.gds scripts/gds_layers.py,$${PYTHON_EXE:-python3} scripts/gds_layers.py $(ECO_DIR)/final.gds $(METAL_DIR)/final.gds --report $(METAL_DIR)/gds_layers.rpt,$(METAL_DIR)/gds_layers.rpt)
