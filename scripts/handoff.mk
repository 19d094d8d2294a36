VIEWS = build/views
VIEW_STAMP = $(VIEWS)/views.sha256
VIEW_INPUTS = scripts/write_views.tcl

.PHONY: views

views: $(VIEW_STAMP)

$(eval $(call content_stamp,views,$(VIEW_INPUTS),final,FINISHING))

# HAND-OFF VIEWS
# One corner a session, because with both loaded the fast view would get the
# slow clock-to-output. The shift session writes its SDC only.
$(VIEW_STAMP): $(FLOW_STAMPS)/views.sha256 $(FINAL_GDS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(FINAL_GDS) $(VIEWS)/siquijor_ifs.gds
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/write_views.tcl) RUN_LOG_NAME_STEM=views_WC \
		CORNERS=WC IFS_VIEW_MODE=func IFS_VIEWS=$(abspath $(VIEWS))
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/write_views.tcl) RUN_LOG_NAME_STEM=views_BC \
		CORNERS=BC IFS_VIEW_MODE=func IFS_VIEWS=$(abspath $(VIEWS))
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/write_views.tcl) RUN_LOG_NAME_STEM=views_shift \
		CORNERS=WC IFS_VIEW_MODE=shift IFS_VIEWS=$(abspath $(VIEWS))
	cd $(VIEWS) && sha256sum siquijor_ifs* > $(notdir $@)
