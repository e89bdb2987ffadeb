# Mask list of release 1.3 against release 1.2

# Each level's new GDS is compared with 1.2's layer by layer. The fix may change
# M1 to M4 and the vias between them, so any other layer that differs fails the
# report. Include this file after flow/spare.mk and flow/drop.mk.
$(if $(and $(SPARE_DIR),$(DROP_DIR)),,$(error flow/mask_list.mk needs SPARE_DIR and DROP_DIR, so include it after flow/spare.mk and flow/drop.mk))

MASK_EXPECT := M1,M2,M3,M4,V1,V2,V3
MASK_LIST = python3 scripts/mask_list.py --threads $(CHECK_THREADS) \
  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --layers $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: masks-drop-partition masks-drop-tile masks-bad

masks-drop-partition: $(DROP_DIR)/tsa_partition/masks.rpt
masks-drop-tile: $(DROP_DIR)/tsa_tile/masks.rpt

# Write the report under its own name only when it passes
# A refused comparison leaves masks.rpt.new and its log to read, and no masks.rpt that looks current.
$(DROP_DIR)/%/masks.rpt: $(SPARE_DIR)/%/final.gds $(DROP_DIR)/%/final.gds \
  $(call stamp,scripts/mask_list.py) $(call stamp,flow/mask_list.mk)
	@echo "masks: $* of 1.3 against 1.2, log in $(@D)/masks.log"
	@$(MASK_LIST) --old $(word 1,$^) --new $(word 2,$^) --top $* --expect $(MASK_EXPECT) --out $@.new \
	  > $(@D)/masks.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(@D)/masks.log \
	    || { echo "FAIL masks $*: no verdict, see $(@D)/masks.log"; tail -5 $(@D)/masks.log; status=1; }; \
	  test $$status -eq 0 && grep -q '^PASS ' $(@D)/masks.log
	@mv -f $@.new $@

# Every bad input must be refused, each for its own fault
# The cases are written at run time, and the allowed fix must pass first so that
# a refusal is not a fault of the script itself.
MASK_CASES := $(CHECKS_DIR)/mask_list_bad
MASK_BAD = $(MASK_LIST) --top tsa_partition --expect $(MASK_EXPECT) --old $(MASK_CASES)/release.gds

masks-bad:
	@python3 tests/cases/mask_list_bad/write_cases.py $(MASK_CASES)
	$(call run_check,masks allowed fix,masks_allowed_fix,$(MASK_BAD) --new $(MASK_CASES)/metal_fix.gds \
	  --out $(MASK_CASES)/metal_fix.rpt)
	$(call expect_failure,masks missing file,masks_bad_missing,$(MASK_BAD) --new $(MASK_CASES)/absent.gds \
	  --out $(MASK_CASES)/absent.rpt,masks tsa_partition: cannot read new GDS)
	$(call expect_failure,masks text file,masks_bad_text,$(MASK_BAD) --new $(MASK_CASES)/not_gds.gds \
	  --out $(MASK_CASES)/not_gds.rpt,masks tsa_partition: cannot read new GDS .* (not a GDSII stream))
	$(call expect_failure,masks truncated stream,masks_bad_truncated,$(MASK_BAD) --new $(MASK_CASES)/truncated.gds \
	  --out $(MASK_CASES)/truncated.rpt,masks tsa_partition: cannot read new GDS .*Unexpected end-of-file)
	$(call expect_failure,masks top cell,masks_bad_top,$(MASK_BAD) --new $(MASK_CASES)/other_top.gds \
	  --out $(MASK_CASES)/other_top.rpt,masks tsa_partition: new GDS .* has no cell tsa_partition)
	$(call expect_failure,masks unnamed layer,masks_bad_unnamed,$(MASK_BAD) --new $(MASK_CASES)/unnamed_layer.gds \
	  --out $(MASK_CASES)/unnamed_layer.rpt,masks tsa_partition: layers without a name in the layer map differ: 200/0)
	$(call expect_failure,masks held layer,masks_bad_held,$(MASK_BAD) --new $(MASK_CASES)/held_m5.gds \
	  --out $(MASK_CASES)/held_m5.rpt,masks tsa_partition: layers outside --expect .* differ: M5)
	@echo "masks: every bad input is refused"
