# Project checks of the routed levels

# Each check reads the levels' final files as they stand and never builds
# them, so run the layout first. A check that cannot run fails.
CHECKS_DIR ?= build/checks
CHECK_PARTITION_DIR ?= $(PD_PARTITION_DIR)
CHECK_TILE_DIR ?= $(PD_TILE_DIR)
OPENROAD ?= openroad
STA ?= sta
CHECK_THREADS ?= 4
CHECK_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR)
CHECK_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x128.lef)

# Run one check into its log and show its verdict
# $(1) name, $(2) log name, $(3) command
define run_check
	@mkdir -p $(CHECKS_DIR)
	@echo "check: $(1), log in $(CHECKS_DIR)/$(2).log"
	@$(3) > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$(2).log \
	    || { echo "FAIL $(1): no verdict, see $(CHECKS_DIR)/$(2).log"; tail -5 $(CHECKS_DIR)/$(2).log; status=1; }; \
	  test $$status -eq 0 && grep -q '^PASS ' $(CHECKS_DIR)/$(2).log
endef

# Run one check on its bad input, which must fail with the expected verdict
# $(1) name, $(2) log name, $(3) command, $(4) start of the expected FAIL line
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@echo "check: $(1) on its bad input must fail, log in $(CHECKS_DIR)/$(2).log"
	@if $(3) > $(CHECKS_DIR)/$(2).log 2>&1; then \
	  echo "$(1): the bad input passed"; exit 1; fi
	@grep '^FAIL $(4)' $(CHECKS_DIR)/$(2).log \
	  || { echo "$(1): the bad input failed for another reason"; tail -5 $(CHECKS_DIR)/$(2).log; exit 1; }
	@echo "$(1): the bad input is refused"
endef

.PHONY: checks checks-bad
checks: check-stagger check-hold-buffers check-slvt check-chains check-shift-ir check-flat-timing
checks-bad: check-stagger-bad check-hold-buffers-bad check-slvt-bad check-chains-bad check-shift-ir-bad \
  check-flat-timing-bad

# Stagger of the shift groups at the routed tile
# Until the tile has its SPEF, the clock tree database stands in with estimated wires.
STAGGER_SOURCE = $(if $(wildcard $(CHECK_TILE_DIR)/final.spef),final,5_cts)
STAGGER_ENV = $(CHECK_ENV) STAGGER_DEF=$(CHECK_TILE_DIR)/$(STAGGER_SOURCE).def STAGGER_SPEF=$(CHECK_TILE_DIR)/final.spef \
  PARTITION_LEF=$(CHECK_PARTITION_DIR)/tsa_partition.lef TILE_SDC=$(TILE_SDC)

.PHONY: check-stagger check-stagger-SS check-stagger-FF check-stagger-bad
check-stagger: check-stagger-SS check-stagger-FF

check-stagger-SS check-stagger-FF: check-stagger-%:
	$(call run_check,stagger $*,stagger_$*,$(STAGGER_ENV) STAGGER_CORNER=$* \
	  PARTITION_LIB=$(CHECK_PARTITION_DIR)/tsa_partition_$*.lib $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/stagger.tcl)

check-stagger-bad:
	$(call expect_failure,stagger,stagger_bad,$(STAGGER_ENV) STAGGER_CORNER=SS STAGGER_EDIT=tests/cases/stagger_bad.tcl \
	  PARTITION_LIB=$(CHECK_PARTITION_DIR)/tsa_partition_SS.lib $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/stagger.tcl,stagger SS: edges)

# Hold buffer share of the cell area per level
.PHONY: check-hold-buffers check-hold-buffers-partition check-hold-buffers-top check-hold-buffers-bad
check-hold-buffers: check-hold-buffers-partition check-hold-buffers-top

check-hold-buffers-partition:
	$(call run_check,hold buffers partition,hold_buffers_partition,python3 scripts/hold_buffers.py \
	  --def $(CHECK_PARTITION_DIR)/final.def $(CHECK_LEFS) --level partition --limit 8)

check-hold-buffers-top:
	$(call run_check,hold buffers top,hold_buffers_top,python3 scripts/hold_buffers.py \
	  --def $(CHECK_TILE_DIR)/final.def $(CHECK_LEFS) --lef $(CHECK_PARTITION_DIR)/tsa_partition.lef --level top --limit 10)

check-hold-buffers-bad:
	$(call expect_failure,hold buffers,hold_buffers_bad,python3 scripts/hold_buffers.py \
	  --def tests/cases/hold_buffers_bad.def $(CHECK_LEFS) --level top --limit 10,hold buffers top:)

# SLVT share of the standard cells per level
.PHONY: check-slvt check-slvt-partition check-slvt-top check-slvt-bad
check-slvt: check-slvt-partition check-slvt-top

check-slvt-partition:
	$(call run_check,SLVT partition,slvt_partition,python3 scripts/slvt.py \
	  --netlist $(CHECK_PARTITION_DIR)/final.v --top tsa_partition --level partition --limit 32)

check-slvt-top:
	$(call run_check,SLVT top,slvt_top,python3 scripts/slvt.py \
	  --netlist $(CHECK_TILE_DIR)/final.v --top tsa_tile --level top --limit 32)

check-slvt-bad:
	$(call expect_failure,SLVT,slvt_bad,python3 scripts/slvt.py \
	  --netlist tests/cases/slvt_bad.v --top slvt_bad --level top --limit 32,SLVT top:)

# Scan chains through both levels
.PHONY: check-chains check-chains-bad
check-chains:
	$(call run_check,chains,chains,python3 scripts/chains.py --tile $(CHECK_TILE_DIR)/final.v \
	  --partition $(CHECK_PARTITION_DIR)/final.v --chains 40 --spread 10 --spare 'spare_g*_flop*')

check-chains-bad:
	$(call expect_failure,chains,chains_bad,python3 scripts/chains.py --tile tests/cases/chains_bad_tile.v \
	  --partition tests/cases/chains_bad_partition.v --chains 2 --spread 10,chains: chain 1 breaks)

# Static IR drop under the shift load, with the same shares as the functional check
# The top draws each partition's own shift power, so the partition runs first.
IR_PARTITION_ENV = $(CHECK_ENV) IR_LEVEL=partition IR_DEF=$(CHECK_PARTITION_DIR)/final.def \
  IR_SPEF=$(CHECK_PARTITION_DIR)/final.spef IR_SDC=$(PARTITION_SDC) IR_LIMIT=0.4 \
  IR_OUT=$(CHECKS_DIR)/shift_ir_partition IR_POWER_OUT=$(CHECKS_DIR)/shift_ir_partition/power.txt
IR_TOP_ENV = $(CHECK_ENV) IR_LEVEL=top IR_DEF=$(CHECK_TILE_DIR)/final.def IR_SPEF=$(CHECK_TILE_DIR)/final.spef \
  IR_SDC=$(TILE_SDC) IR_LIMIT=2.0 PARTITION_LEF=$(CHECK_PARTITION_DIR)/tsa_partition.lef \
  PARTITION_LIB=$(CHECK_PARTITION_DIR)/tsa_partition_SS.lib IR_PARTITION_POWER=$(CHECKS_DIR)/shift_ir_partition/power.txt

.PHONY: check-shift-ir check-shift-ir-partition check-shift-ir-top check-shift-ir-bad
check-shift-ir: check-shift-ir-partition check-shift-ir-top

check-shift-ir-partition:
	@rm -f $(CHECKS_DIR)/shift_ir_partition/power.txt
	$(call run_check,shift IR partition,shift_ir_partition,$(IR_PARTITION_ENV) \
	  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/shift_ir.tcl)

check-shift-ir-top: check-shift-ir-partition
	$(call run_check,shift IR top,shift_ir_top,$(IR_TOP_ENV) IR_SOURCES=$(CHECK_TILE_DIR)/power_sources.toml \
	  IR_OUT=$(CHECKS_DIR)/shift_ir_top $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/shift_ir.tcl)

check-shift-ir-bad: check-shift-ir-partition
	$(call expect_failure,shift IR,shift_ir_bad,$(IR_TOP_ENV) IR_SOURCES=tests/cases/shift_ir_bad_sources.toml \
	  IR_OUT=$(CHECKS_DIR)/shift_ir_bad $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/shift_ir.tcl,shift IR top: VDD)

# Flat timing of the tile with every partition copy, each mode and corner in a session of its own
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=tsa_tile FLAT_TILE_NETLIST=$(CHECK_TILE_DIR)/final.v \
  FLAT_TILE_SPEF=$(CHECK_TILE_DIR)/final.spef FLAT_PARTITION_NETLIST=$(CHECK_PARTITION_DIR)/final.v \
  FLAT_PARTITION_SPEF=$(CHECK_PARTITION_DIR)/final.spef FLAT_OUT=$(CHECKS_DIR)/flat_timing
FLAT_RUNS := $(foreach mode,func bist shift capture,$(foreach corner,SS FF,check-flat-timing-$(mode)-$(corner)))

.PHONY: check-flat-timing check-flat-timing-bad $(FLAT_RUNS)
check-flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): check-flat-timing-%:
	$(call run_check,flat timing $(subst -, ,$*),flat_timing_$*,$(FLAT_ENV) FLAT_SDC=$(TILE_SDC) \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl)

check-flat-timing-bad:
	$(call expect_failure,flat timing,flat_timing_bad,$(FLAT_ENV) FLAT_SDC=tests/cases/flat_timing_bad.sdc \
	  FLAT_MODE=func FLAT_CORNER=SS $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl,flat timing func SS: setup)
