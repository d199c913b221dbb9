# Juazeiro-RDM build

LEVELS := rdm_slice rdm_front rdm_top
BUILD  := build

.PHONY: all synth place early lock ci clean signoff

all: place

# Content stamp of a list of files: rewritten only when a file's content changes,
# so that a stage reruns on new content and never on a newer date alone
.PHONY: FORCE
FORCE:

define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) >$$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

include $(wildcard tools/*.mk)
include $(wildcard models/model.mk)

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

# Sign-off command, quick groups
lock:
	signoff lock

signoff-design-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/$*.bench

signoff-early-%:
	signoff run signoff/$*.toml --early $(BUILD)/$*/pnr/placed.def --out $(BUILD)/signoff/$*.early

early: $(addprefix signoff-early-,$(LEVELS))

# Whole sign-off: every level to GDS, the command at each level one at a time, then the
# project's own checks. It runs outside CI and records the figures in runs/signoff.csv.
signoff:
	$(MAKE) synth
	$(MAKE) final-rdm_slice final-rdm_front
	$(MAKE) abstract-rdm_slice abstract-rdm_front
	$(MAKE) final-rdm_top
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	$(MAKE) -k flow-gate flat-timing scan-sim xprop xprop-netlist targets SCAN_STAGE=final || status=1; \
	exit $$status

# Checks of every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
