# Claytonia-DDC physical flow

BUILD ?= build/ddc
THREADS ?= 4
FFT_WIDTH ?=
SIGNOFF ?= signoff

# RTL in elaboration order, from design.json when it exists
RTL_ORDER := sync_2ff reset_sync regfile_64x64 sram_64x21 \
  fft_twiddle_rom fft_twiddle fft_twiddle8 fft_product_sum fft_butterfly fft_commutator fft128 \
  adc_input input_buffer bin_quant bin_buffer split_dot_product split_lane real_split \
  ifft_multiplier ifft_stage ifft64 output_buffer nco_sine_table nco_multiplier nco_rotator tracking_loop \
  ring_registers ring_settings reg_ring frame_sequencer claytonia_ddc
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_LISTED := $(wildcard $(RTL_ORDER:%=rtl/%.sv))
RTL_FILES ?= $(RTL_LISTED) $(filter-out $(RTL_LISTED),$(sort $(wildcard rtl/*.sv)))
endif

export BUILD_DIR = $(BUILD)
export THREADS
export FFT_WIDTH
export RTL_FILES

# Parameters of a speed grade
# Left empty, each takes the block's own value in flow/settings.tcl. A parameter that is set joins every stage's digest.
FLOW_SDC ?= constraints/func.sdc
FLOW_PARAMETERS := FLOW_PERIOD_PS FLOW_ABC_TARGET_PS FLOW_VT_POLICY FLOW_SLVT_TARGET_PS FLOW_SLVT_CAP_MW \
  FLOW_QUANT_RESERVE_PS
export FLOW_SDC $(FLOW_PARAMETERS)
FLOW_SETTINGS := $(strip $(foreach name,$(FLOW_PARAMETERS),$(if $($(name)),$(name)=$($(name)))))

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys -c
SETTINGS := threads=$(THREADS) fft_width=$(FFT_WIDTH)$(if $(FLOW_SETTINGS), $(FLOW_SETTINGS))
COMMON := flow/settings.tcl

# Run a stage when the content of its inputs changed or its result is missing
# $(1) stage, $(2) input files, $(3) command, $(4) result
define stage
	@mkdir -p $(BUILD)
	@digest=$$( (cat $(2); echo '$(SETTINGS)') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$digest" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(BUILD)/$(1).stamp; \
	  echo "$(1): running, log in $(BUILD)/$(1).log"; \
	  start=$$(date +%s); \
	  if $(3) > $(BUILD)/$(1).log 2>&1; then \
	    echo "$$digest" > $(BUILD)/$(1).stamp; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(BUILD)/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	fi
endef

.PHONY: all synth floorplan pdn gplace spares place cts route gds check targets signoff-early clean ci picture

all: place

synth:
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: no RTL in rtl/"; exit 1; }
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl $(COMMON),$(YOSYS) flow/synth.tcl,$(BUILD)/synth.v)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl $(COMMON),$(OPENROAD) flow/floorplan.tcl,$(BUILD)/floorplan.odb)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl $(COMMON),$(OPENROAD) flow/pdn.tcl,$(BUILD)/pdn.odb)

gplace: pdn
	$(call stage,gplace,$(BUILD)/pdn.odb flow/gplace.tcl flow/scan.tcl $(FLOW_SDC) constraints/common.sdc $(COMMON),$(OPENROAD) flow/gplace.tcl,$(BUILD)/gplace.odb)

spares: gplace
	$(call stage,spares,$(BUILD)/gplace.odb flow/spares.tcl $(COMMON),$(OPENROAD) flow/spares.tcl,$(BUILD)/spares.odb)

place: spares
	$(call stage,place,$(BUILD)/spares.odb flow/place.tcl flow/place_report.tcl flow/scan.tcl $(FLOW_SDC) constraints/common.sdc $(COMMON),$(OPENROAD) flow/place.tcl,$(BUILD)/placed.odb)

# Clock tree, routing and GDS at a fixed thread count
# Their own settings stay private, so that asking for a later stage leaves the earlier stamps alone.
ROUTE_THREADS := 6
ROUTE_OPENROAD := THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS)
cts route gds: private SETTINGS = threads=$(ROUTE_THREADS) fft_width=$(FFT_WIDTH)$(if $(FLOW_SETTINGS), $(FLOW_SETTINGS))
SDC_FILES := $(FLOW_SDC) constraints/common.sdc

# Workload activity of the placed netlist, which the priced SLVT step of the tree stage reads
# ACTIVITY_ARGS gives the period, constraints and limits of the level to scripts/power_estimate.sh.
ACTIVITY_ARGS ?=
ACTIVITY_INPUTS = $(BUILD)/placed.odb scripts/power_estimate.sh scripts/power_report.tcl scripts/power_activity.py \
  scripts/power_bench.cpp scripts/scan_netlist.tcl tb/ddc_tb.sv $(SDC_FILES) $(COMMON)
.PHONY: activity
activity: place
	$(call stage,activity,$(ACTIVITY_INPUTS),bash scripts/power_estimate.sh --odb $(BUILD)/placed.odb --out $(BUILD)/activity $(ACTIVITY_ARGS),$(BUILD)/activity/window.saif)
ifeq ($(FLOW_VT_POLICY),priced)
CTS_INPUTS := activity
CTS_FILES := flow/slvt_priced.tcl $(BUILD)/activity/window.saif
endif

cts: place $(CTS_INPUTS)
	$(call stage,cts,$(BUILD)/placed.odb flow/cts.tcl flow/scan.tcl flow/scan_leaf.tcl flow/ties.tcl flow/hold_cells.tcl $(CTS_FILES) $(SDC_FILES) $(COMMON),$(ROUTE_OPENROAD) flow/cts.tcl,$(BUILD)/cts.odb)

# Hold repair on extracted wires, in rounds of extraction and repair
# Each round extracts in a session of its own, because extraction drops the router's patches from the database in
# memory, and times shift mode in another, whose short endpoints the repair takes too. A repair that stops on a pin
# without access point (status 3) starts again, at most three times.
# $(1) folder, $(2) file prefix, $(3) start database, $(4) its router report, $(5) result, $(6) OpenROAD command,
# $(7) 1 to downsize cells with setup slack in the first round
FIX_ROUNDS := 3
# Hold target of flow/hold_fix.tcl, for the shift-mode session
FIX_HOLD_TARGET := 12
fix_run = ( from=$(3); drc=$(4); for round in $$(seq $(FIX_ROUNDS)); do \
  name=$(2)$$round; result=$(1)/$$name.odb; [ $$round -lt $(FIX_ROUNDS) ] || result=$(5); \
  BUILD_DIR=$(1) EXTRACT_ODB=$$from EXTRACT_SPEF=$(1)/$$name.spef $(6) flow/extract.tcl || exit 1; \
  BUILD_DIR=$(1) SHIFT_ODB=$$from SHIFT_SPEF=$(1)/$$name.spef SHIFT_TARGET=$(FIX_HOLD_TARGET) \
    SHIFT_ENDPOINTS=$(1)/$${name}_shift.txt $(6) flow/shift_hold.tcl || exit 1; \
  rm -f $(1)/$${name}_access_nets.txt; \
  for attempt in 1 2 3; do \
    BUILD_DIR=$(1) FIX_NAME=$$name FIX_DOWNSIZE=$$( [ "$(7)" = 1 ] && [ $$round -eq 1 ] && echo 1 || echo 0 ) FIX_START=$$from FIX_SPEF=$(1)/$$name.spef FIX_START_DRC=$$drc \
      FIX_SHIFT_ENDPOINTS=$(1)/$${name}_shift.txt FIX_RESULT=$$result $(6) flow/hold_fix.tcl; \
    status=$$?; [ $$status -eq 3 ] || break; echo "$$name: attempt $$attempt stopped on pins without access point"; \
  done; [ $$status -eq 0 ] || exit 1; \
  from=$$result; drc=$(1)/$${name}_drc.rpt; \
  done )
FIX_INPUTS := flow/hold_fix.tcl flow/hold_cells.tcl flow/downsize.tcl flow/extract.tcl flow/shift_hold.tcl flow/reroute.tcl $(SDC_FILES) constraints/scan_shift.sdc $(COMMON)

route: cts
	$(call stage,groute,$(BUILD)/cts.odb flow/groute.tcl flow/hold_cells.tcl $(SDC_FILES) $(COMMON),$(ROUTE_OPENROAD) flow/groute.tcl,$(BUILD)/groute.odb)
	$(call stage,droute,$(BUILD)/groute.odb flow/droute.tcl $(SDC_FILES) $(COMMON),$(ROUTE_OPENROAD) flow/droute.tcl,$(BUILD)/routed.odb)
	$(call stage,fix,$(BUILD)/routed.odb $(FIX_INPUTS),$(call fix_run,$(BUILD),fix,$(BUILD)/routed.odb,$(BUILD)/droute_drc.rpt,$(BUILD)/fixed.odb,$(ROUTE_OPENROAD),1),$(BUILD)/fixed.odb)
	$(call stage,final,$(BUILD)/fixed.odb flow/final.tcl $(SDC_FILES) $(COMMON),$(ROUTE_OPENROAD) flow/final.tcl,$(BUILD)/final.odb)

gds: route
	$(call stage,gds,$(BUILD)/final.def flow/gds.py,klayout -b -r flow/gds.py -rd build_dir=$(BUILD),$(BUILD)/final.gds)

# Hold the placed database to the floorplan and scan targets
# Chains are stitched from placement on; give CHECK_CHAINS=0 for the globally placed database. CHECK_SPARES_USED names
# a file of the spare cells that a metal-only change uses.
CHECK_ODB ?= $(BUILD)/placed.odb
CHECK_CHAINS ?= 1
CHECK_SPARES_USED ?=
check:
	CHECK_ODB=$(CHECK_ODB) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_START=$(CHECK_START) CHECK_SPARES_USED=$(CHECK_SPARES_USED) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Cells and area by class, hold cells by endpoint class and worst slack by corner and mode of a stage's database, the
# clock-tree stage's unless RECORD_ODB names another; RECORD_SPEF times it on extracted wires
RECORD_ODB ?= $(BUILD)/cts.odb
RECORD_SPEF ?=
.PHONY: record
record:
	RECORD_ODB=$(RECORD_ODB) RECORD_SPEF=$(RECORD_SPEF) THREADS=$(THREADS) bash scripts/stage_record.sh

# SLVT share and bin_quant stage slack of the routed database, or of CHECK_ODB_TARGETS
targets:
	CHECK_ODB=$(or $(CHECK_ODB_TARGETS),$(BUILD)/final.odb) $(OPENROAD) scripts/check_targets.tcl

# Shift a pattern through every scan chain of the placed database, or of SCAN_ODB
SCAN_ODB ?= $(BUILD)/placed.odb
.PHONY: scan-sim
scan-sim:
	bash scripts/scan_shift_sim.sh --odb $(SCAN_ODB)

# Power of the clock-tree database on the sustained workload, or of POWER_ODB
POWER_ODB ?= $(BUILD)/cts.odb
.PHONY: power
power:
	bash scripts/power_estimate.sh --odb $(POWER_ODB)

# Constraints and taps on the placed database
signoff-early:
	$(SIGNOFF) run signoff/ddc.toml --early $(CHECK_ODB) --out build/signoff_early

clean:
	rm -rf $(BUILD)

# Landing checks, as CI runs them
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Layout picture of the placed design, committed as runs/layout_placed.png
picture: place
	PICTURE_ODB=$(BUILD)/placed.odb PICTURE_TXT=$(BUILD)/placed_cells.txt $(OPENROAD) flow/picture.tcl
	python3 scripts/layout_picture.py $(BUILD)/placed_cells.txt runs/layout_placed.png

# Routing picture of the routed design, or of PICTURE_ODB, committed as runs/layout_routed.png
PICTURE_ODB ?= $(BUILD)/final.odb
.PHONY: picture-routed
picture-routed: $(PICTURE_ODB)
	@mkdir -p $(BUILD)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_TXT=$(BUILD)/routed_cells.txt PICTURE_WIRES=1 $(OPENROAD) flow/picture.tcl
	python3 scripts/layout_picture.py --routed $(BUILD)/routed_cells.txt runs/layout_routed.png

# Whole sign-off of the routed block, of its rounding ECO, of the metal-only change and of the 1.25 GHz speed grade,
# with the project's own checks of the targets that the command does not measure, and the views of all four databases
.PHONY: signoff
signoff: gds
	$(SIGNOFF) run signoff/ddc.toml --out build/signoff
	$(MAKE) check CHECK_ODB=$(BUILD)/cts.odb
	$(MAKE) check CHECK_ODB=$(BUILD)/final.odb
	SPARES_ODB=$(BUILD)/spares.odb STITCHED_ODB=$(BUILD)/placed.odb BUILD_DIR=$(BUILD) \
	  bash tests/floorplan/run_spares_negative.sh
	STITCHED_ODB=$(BUILD)/final.odb BUILD_DIR=$(BUILD) bash tests/floorplan/run_delay_cell_negative.sh
	$(MAKE) targets
	$(MAKE) scan-sim SCAN_ODB=$(BUILD)/final.odb
	SCAN_ODB=$(BUILD)/final.odb OUT_DIR=$(dir $(BUILD))scan_sim/protocol_negative bash tests/scan/run_protocol_negative.sh
	bash tests/xcheck/run_xcheck.sh
	$(MAKE) views
	$(MAKE) eco
	$(SIGNOFF) run signoff/ddc_eco.toml --out build/signoff_eco
	$(MAKE) check CHECK_ODB=$(dir $(BUILD))eco/final.odb CHECK_START=$(BUILD)/floorplan.odb
	$(MAKE) targets CHECK_ODB_TARGETS=$(dir $(BUILD))eco/final.odb
	$(MAKE) scan-sim SCAN_ODB=$(dir $(BUILD))eco/final.odb
	$(MAKE) eco-xcheck
	$(MAKE) views VIEWS_ODB=$(dir $(BUILD))eco/final.odb VIEWS_DIR=$(dir $(BUILD))eco/views
	$(MAKE) metal
	$(SIGNOFF) run signoff/ddc_metal.toml --out build/signoff_metal
	awk '$$3 ~ /^spare_/ {print $$3}' $(dir $(BUILD))metal/metal_mapping.txt | sort -u > $(dir $(BUILD))metal/spares_used.txt
	$(MAKE) check CHECK_ODB=$(dir $(BUILD))metal/final.odb CHECK_START=$(BUILD)/floorplan.odb \
	  CHECK_SPARES_USED=$(dir $(BUILD))metal/spares_used.txt
	$(MAKE) targets CHECK_ODB_TARGETS=$(dir $(BUILD))metal/final.odb
	$(MAKE) scan-sim SCAN_ODB=$(dir $(BUILD))metal/final.odb
	$(MAKE) metal-xcheck
	bash tests/bench/run_load_pair.sh --root $(METAL_SOURCE) --negative --out $(dir $(BUILD))metal/load_pair
	$(MAKE) views VIEWS_ODB=$(dir $(BUILD))metal/final.odb VIEWS_DIR=$(dir $(BUILD))metal/views
	$(MAKE) fast
	$(SIGNOFF) run signoff/ddc_fast.toml --out build/signoff_fast
	$(MAKE) fast-checks

# Hand-off views: LEF, Liberty and SPEF by corner, netlists, SDC by mode, pin order and GDS
include flow/views.mk

# Late rounding change as an ECO on the routed database (make eco)
include eco/eco.mk

# Metal-only change on the spare cells of the delivered design (make metal)
include eco/metal.mk

# 1.25 GHz speed grade (make fast)
include eco/fast.mk
