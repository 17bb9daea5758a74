# FLAT TIMING AND CLOCK REPORTS
# Flat timing, the clock insertion report and the views of a placed database run on laypnr's
# timer, which links both levels' netlists and reads a SPEF for each lane copy with
# read_spef -path. One corner a session.
STA_THREADS ?= 2

# sta_session SCRIPT, log, environment
sta_session = $(3) $(PNR_EXE) -exit -no_init -threads $(STA_THREADS) $(1) > $(2) 2>&1 \
  || { grep -h "^ERROR\|\[ERROR" $(2) | head -5; tail -3 $(2); exit 1; }

# placed_views DATABASE, folder, level, libraries: netlist, DEF and SPEF estimated from placement
define placed_views
	mkdir -p $(2)
	$(call sta_session,scripts/placed_views.tcl,$(2)/views.log,VIEW_LIBS="$(4)" LAYOUT_DB=$(1) VIEW_RC=$(ASAP7_DIR)/setRC.tcl \
	  VIEW_SPEF=$(2)/$(3).spef VIEW_NETLIST=$(2)/$(3).v VIEW_DEF=$(2)/$(3).def)
endef
