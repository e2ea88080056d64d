# =====================================================================
# views.mk
# Hand-off views of the routed block
# =====================================================================

VIEWS_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_ROOT := $(abspath $(VIEWS_FLOW)/..)
FLOW_HOME  ?= /opt/orfs/flow

VIEWS_DIR  = $(abspath $(BUILD))/views
VIEWS_WORK = $(abspath $(BUILD))/views_work

# The kit has one set of extraction rules, so the SS, TT and FF
# parasitics are the same and one SPEF (gavia_ccm.spef) serves all three
VIEWS_CORNERS = ss tt ff
VIEWS_MODES   = func shift
VIEWS_FILES   = $(VIEWS_DIR)/gavia_ccm.gds \
                $(VIEWS_DIR)/gavia_ccm.lef \
                $(VIEWS_DIR)/gavia_ccm.v \
                $(VIEWS_DIR)/gavia_ccm.spef \
                $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gavia_ccm_$(corner).lib) \
                $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/gavia_ccm_$(mode).sdc) \
                $(VIEWS_DIR)/gavia_ccm_insertion.txt

# Each session leaves its log in views_work and must write every file
# it owns. Its files are removed before it starts and again if it fails,
# so that neither an old nor a partial file is left standing.
VIEWS_RUN = FLOW_HOME=$(FLOW_HOME) VIEWS_ROOT=$(VIEWS_ROOT) VIEWS_DB=$(abspath $(BUILD))/final.odb \
            VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@rm -f $(2)
	@echo "views: $(1)"
	@$(VIEWS_RUN) $(3) $(4) -no_init -no_splash -exit $(VIEWS_FLOW)/views.tcl \
	  > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(1).log; rm -f $(2); exit 1; }
	@for view in $(2); do \
	  test -s $$view || { echo "views: $$view was not written (see $(VIEWS_WORK)/$(1).log)"; exit 1; }; \
	done
endef

.PHONY: views

# Files left from an earlier set of views are removed, so that the
# folder holds exactly the views checked here
views: $(VIEWS_FILES)
	@for view in $(VIEWS_DIR)/*; do \
	  case " $(VIEWS_FILES) " in *" $$view "*) ;; *) echo "views: removing stale $$view"; rm -rf $$view ;; esac; \
	done
	@FLOW_HOME=$(FLOW_HOME) $(VIEWS_FLOW)/views_check $(VIEWS_DIR) $(abspath $(BUILD))/final.odb \
	  $(abspath $(BUILD))/final.gds $(VIEWS_WORK)/check
	@ls -l $(VIEWS_FILES)

# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------

# final.gds is made last, with final.odb beside it
$(VIEWS_DIR)/gavia_ccm.lef $(VIEWS_DIR)/gavia_ccm.v &: $(BUILD)/final.gds $(VIEWS_FLOW)/views.tcl
	$(call views_session,abstract,$(VIEWS_DIR)/gavia_ccm.lef $(VIEWS_DIR)/gavia_ccm.v,VIEWS_STEP=abstract,openroad)

$(VIEWS_DIR)/gavia_ccm.spef: $(BUILD)/final.gds $(VIEWS_FLOW)/views.tcl
	$(call views_session,extract,$@,VIEWS_STEP=extract,openroad)

# One corner per session, since with several corners loaded the model
# of each takes the slowest clock-to-output. SS and FF also measure the
# clock insertion delay.
$(VIEWS_DIR)/gavia_ccm_%.lib: $(VIEWS_DIR)/gavia_ccm.spef $(VIEWS_FLOW)/views.tcl \
                              $(VIEWS_ROOT)/constraints/func.sdc
	$(call views_session,$*,$@ $(if $(filter ss ff,$*),$(VIEWS_WORK)/insertion_$*.txt),VIEWS_STEP=model VIEWS_CORNER=$*,openroad)

$(VIEWS_DIR)/gavia_ccm_insertion.txt: $(VIEWS_DIR)/gavia_ccm_ss.lib $(VIEWS_DIR)/gavia_ccm_ff.lib
	$(call views_session,insertion,$@,VIEWS_STEP=insertion,sta)

$(VIEWS_DIR)/gavia_ccm_%.sdc: $(VIEWS_DIR)/gavia_ccm.spef $(VIEWS_FLOW)/views.tcl \
                              $(VIEWS_ROOT)/constraints/%.sdc
	$(call views_session,$*,$@,VIEWS_STEP=sdc VIEWS_CORNER=tt VIEWS_MODE=$*,openroad)

$(VIEWS_DIR)/gavia_ccm.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	@rm -f $@
	cp $< $@
