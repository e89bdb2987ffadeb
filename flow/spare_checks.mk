# Spare cell coverage of a routed level

# The tile also needs the partition's abstract, which SPARE_LEFS names.
SPARE_LEFS ?=
# A fix that wires spares in names them by its list of moved pins, in SPARE_USED.
SPARE_USED ?=
SPARE_COVERAGE = python3 scripts/spare_coverage.py $(CHECK_LEFS) $(addprefix --lef ,$(SPARE_LEFS))

.PHONY: check-spares check-spares-bad
check-spares:
	$(if $(and $(SPARE_DEF),$(SPARE_INVENTORY),$(SPARE_LEVEL)),,$(error check-spares needs SPARE_DEF, SPARE_INVENTORY and SPARE_LEVEL))
	$(call run_check,spares $(SPARE_LEVEL),spares_$(SPARE_LEVEL),$(SPARE_COVERAGE) --def $(SPARE_DEF) $(addprefix --used-by ,$(SPARE_USED)) \
	  --inventory $(SPARE_INVENTORY) --level $(SPARE_LEVEL) $(SPARE_CHANNELS) --report $(CHECKS_DIR)/spares_$(SPARE_LEVEL).rpt)

# Every one of the five checks must refuse the bad case, each for the faults planted in it
SPARE_BAD = $(SPARE_COVERAGE) --def tests/cases/spare_bad.def --inventory tests/cases/spare_bad.csv --level spare_bad
SPARE_BAD_FAULTS = 'u_core.flag_q' 'spare_g01_nor2_2 is 7.06 um' 'g02 has 3 INVx2_ASAP7_75t_R' 'spare_g01_xor2_1 B is open' \
  'spare_g02_nand2_1 A of g02 is tied by spare_g01_tie1' 'spare_g02_flop2 CLK is on net clknet_3' \
  'spare_g01_tie1 L reaches spare_g02_nand2_1 A' 'spare_g02_buf1 Y drives u_core.valid_q' \
  'spare_g02_nand2_2 is centred at' 'g02 lists 3 inv of 4'

SPARE_BAD_USED = $(SPARE_BAD) --used-by tests/cases/spare_bad_used.fix

check-spares-bad:
	$(call expect_failure,spares registers,spares_bad_registers,$(SPARE_BAD),spares spare_bad registers:)
	$(call expect_failure,spares mix,spares_bad_mix,$(SPARE_BAD),spares spare_bad mix:)
	$(call expect_failure,spares ties,spares_bad_ties,$(SPARE_BAD),spares spare_bad ties:)
	$(call expect_failure,spares outputs,spares_bad_outputs,$(SPARE_BAD),spares spare_bad outputs:)
	$(call expect_failure,spares inventory,spares_bad_inventory,$(SPARE_BAD),spares spare_bad inventory:)
	$(call expect_failure,spares used by a fix,spares_bad_used,$(SPARE_BAD_USED),spares spare_bad: the fix uses spare_g09_nand2_1)
	@for fault in $(SPARE_BAD_FAULTS); do \
	  grep -qF -- "$$fault" $(CHECKS_DIR)/spares_bad_inventory.log \
	    || { echo "spares: the bad input's fault '$$fault' is not reported"; exit 1; }; \
	done
	@echo "spares: every planted fault is reported"
