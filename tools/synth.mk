# Synthesis with gatesyn

SYNTH_THREADS ?= 4
SYNTH_BLACKBOXES_rdm_top := rdm_front rdm_slice

# RTL of a level, as its design JSON lists it
synth_sources = $(shell python3 -c 'import glob, json, sys; print(" ".join(name for entry in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(entry))) if glob.glob(sys.argv[1]) else "")' designs/$(1).json)

define synth_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# Build in a fresh folder and move it into place only when synthesis ends well
$(eval $(call content_stamp,$(BUILD)/stamps/synth-$(1).sha,designs/$(1).json constraints/$(1).func.sdc tools/synth.tcl $(call synth_sources,$(1))))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/stamps/synth-$(1).sha
	@echo "synth-$(1): gatesyn on $(words $(call synth_sources,$(1))) sources, log in $$(@D)/synth.log"
	@rm -rf $$(@D).new && mkdir -p $$(@D).new
	@cp constraints/$(1).func.sdc $$(@D).new/$(1).sdc
	@SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	  gatesyn tools/synth.tcl $(1) constraints/$(1).func.sdc $$(@D).new $(call synth_sources,$(1)) >$$(@D).new/synth.log 2>&1 \
	  || { tail -n 40 $$(@D).new/synth.log; echo "synth-$(1): failed, log in $$(@D).new/synth.log"; exit 1; }
	@grep -E '^synth:|FLOW-04[0-9]|PROOF-001|SEQ-|OUT-|SDC-|SV-|Warning|ERROR' $$(@D).new/synth.log >$$(@D).new/synth.excerpt || true
	@rm -rf $$(@D) && mv $$(@D).new $$(@D)
	@cat $$(@D)/synth.excerpt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
