# views: a session of the layout tool on the final database
views_session = $(2) VIEWS_ODB=$(VIEWS_SOURCE)/6_final.odb $(LAYOUT_EXE) -no_init -threads $(VIEWS_THREADS) -exit \
  $(1) > $(3) 2>&1 || { tail $(3); exit 1; }
