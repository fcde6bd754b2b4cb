# CELL LIBERTY
# The worst setup and hold of each mode on the final layout at the slow and fast corners, once with the kit's cell
# Liberty, which the flow closes against, and once with the flow platform's copy, which sign-off reads. The pads and
# the SRAM keep the kit's views in both, and the views' extraction stands in for the parasitics.
LIBERTY_DIR := $(CHECKS)/liberty
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIBERTY_slow_kit := $(LIB_SLOW)
LIBERTY_fast_kit := $(LIB_FAST)
LIBERTY_slow_platform := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(wordlist 2,3,$(LIB_SLOW))
LIBERTY_fast_platform := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(wordlist 2,3,$(LIB_FAST))
LIBERTY_RUNS :=

# $(call liberty_run,MODE,CORNER,SOURCE)
define liberty_run
LIBERTY_RUNS += $(LIBERTY_DIR)/$(1)_$(2)_$(3).rpt
$(LIBERTY_DIR)/$(1)_$(2)_$(3).rpt: $(FINAL_DEF) $(VIEWS)/layout.done checks/liberty/slack.tcl $(SDC_FILES)
	@mkdir -p $$(@D)
	SLACK_MODE=$(1) SLACK_CORNER=$(2) SLACK_LIBERTY=$(3) SLACK_LIBS="$(LIBERTY_$(2)_$(3))" SLACK_DEF=$(FINAL_DEF) \
		SLACK_SPEF=$(VIEWS)/$(DESIGN)_$(2).spef $(STA_RUN) checks/liberty/slack.tcl > $$@.log 2>&1 \
		|| { tail -n 20 $$@.log; exit 1; }
	mv $$@.log $$@
endef
$(foreach mode,func shift capture mbist,$(foreach corner,slow fast,$(foreach source,kit platform,\
	$(eval $(call liberty_run,$(mode),$(corner),$(source))))))

.PHONY: liberty-slacks

liberty-slacks: $(LIBERTY_RUNS)
	{ printf "mode\tcorner\tliberty\tsetup_ns\thold_ns\n"; \
	  for report in $(LIBERTY_RUNS); do \
		grep -h "^LIBERTY SLACK " $$report || { echo "no slack line in $$report" >&2; exit 1; }; \
	  done | awk '{ printf "%s\t%s\t%s\t%s\t%s\n", $$3, $$4, $$5, $$7, $$9 }'; } > $(LIBERTY_DIR)/slacks.tsv
	column -t $(LIBERTY_DIR)/slacks.tsv
