# flat timing and the flat clock report of flow/common/targets.mk run in the
# layout tool, which times the flat engine in seconds where sta takes minutes

TIMER := /usr/local/bin/laypnr
TIMER_NOISE := -e '^\[INFO' -e ' generated-by: '

# $(call timer_script,script,log,variables,summary command): the log keeps the
# name LOG.failed unless the script exits 0
define timer_script
@mkdir -p $(dir $(2))
@rm -f $(2) $(2).failed
$(3) $(TIMER) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2).tmp 2>&1; status=$$?; \
  grep -v $(TIMER_NOISE) $(2).tmp > $(2).failed; rm $(2).tmp; $(if $(4),$(4) $(2).failed || true;) test $$status -eq 0
@mv $(2).failed $(2)
endef
