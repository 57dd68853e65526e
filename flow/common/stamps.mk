# Content stamps for flow stages

# $(call content_stamp,STAMP,FILES,TEXT) makes a rule for STAMP that hashes FILES and TEXT on every run
# and rewrites STAMP only when that hash changes. A stage that depends on STAMP is then redone when the
# content of its inputs changes, and not when their dates do, as they all do on a fresh checkout.
# Paths are hashed from the checkout's root, so that a checkout elsewhere finds the stages it shares.
# FILES are order-only prerequisites, so that an earlier stage's stamp is brought up to date first.
define content_stamp
$(1): FORCE | $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } | sed 's|$(ROOT)/||g' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$(@F)"; fi
endef

.PHONY: FORCE
FORCE:
