# abstract and one timing view a corner, each written in a session with that
# corner alone, from constraints without driving cells; the including makefile
# sets COMMON and TOP and includes tools/flow.mk

VIEW_CORNERS := slow typical fast

# $(call write_views,folder,database,parasitics,mode constraints,shared constraints[,variables]):
# CORNER in the parasitics' path stands for each session's corner
define write_views
rm -rf $(1)/sdc $(1)/logs $(1)/*.lib $(1)/*.lef
mkdir -p $(1)/sdc
cp $(4) $(1)/sdc/
sed '/^ *set_driving_cell /d' $(5) > $(1)/sdc/$(notdir $(5))
! cmp -s $(5) $(1)/sdc/$(notdir $(5))
! grep -q set_driving_cell $(1)/sdc/*.sdc
$(foreach corner,$(VIEW_CORNERS),\
  $(call layout_script,$(1),$(COMMON)/views.tcl,views_$(corner),CORNERS=$(corner) \
    VIEW_DB=$(2) VIEW_SPEF=$(subst CORNER,$(corner),$(3)) \
    VIEW_SDC=$(1)/sdc/$(notdir $(4)) $(if $(filter slow,$(corner)),VIEW_LEF=1) $(6)) && \
  test -s $(1)/$(TOP)_$(corner).lib &&) true
test -s $(1)/$(TOP).lef
endef
