# a stage's key file holds the hash of its inputs' contents and settings and
# is rewritten only when that changes, so a stage that depends on its key
# alone is redone when its inputs change, not when they are touched

# $(call key,key file,input files,settings)
define key
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo "$(3)"; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:
