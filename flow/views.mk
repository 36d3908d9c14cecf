# avts hand-off views from the final database. Included by the Makefile.

.PHONY: views

# Timing models, one corner a session, slow first
$(VIEWS)/avts_slow.lib: $(FLOW)/final.odb flow/finish.tcl
	$(call backend_stage,flow/finish.tcl,view_slow,VIEW_CORNER=slow)

$(VIEWS)/avts_fast.lib: $(FLOW)/final.odb flow/finish.tcl $(VIEWS)/avts_slow.lib
	$(call backend_stage,flow/finish.tcl,view_fast,VIEW_CORNER=fast)

views: $(VIEWS)/avts_slow.lib $(VIEWS)/avts_fast.lib

